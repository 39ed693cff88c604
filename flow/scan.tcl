# Scan insertion

source flow/common.tcl
open_stage 8_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the flops of each clock
set flops [dict create core_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}
dict for {clock members} $flops {
    puts "$clock: [llength $members] flops"
}

# Swap each flop for the scan flop of the same drive and flavor
# SDFH has more pins than DFFHQN, so swapMaster refuses it: the flop is
# recreated under its own name and its nets are moved across.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach clock [dict keys $flops] {
    foreach entry [dict get $flops $clock] {
        set name [lindex $entry 0]
        set old [$block findInst $name]
        regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$old getMaster] getName] -> drive flavor
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set location [$old getLocation]
        set orient [$old getOrient]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$old findITerm $pin] getNet]
        }
        odb::dbInst_destroy $old
        set new [odb::dbInst_create $block $master $name]
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$new findITerm $pin] connect $net
            }
        }
        [$new findITerm SE] connect $scan_enable
        incr swapped
    }
}
puts "Swapped $swapped flops for SDFH"

# Order flops up a strip in bands, turning at the end of each band
# Going north on the west half and south on the east half brings the chain
# back to the south edge, where its scan_in and scan_out pins are.
set band_height [dbu 2.7]
proc snake {members direction} {
    global band_height
    set bands [dict create]
    foreach entry $members {
        dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer -$direction [dict keys $bands]] {
        set sorted [lsort -integer -index 1 [dict get $bands $band]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc loop_order {members} {
    set sorted [lsort -integer -index 1 $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [snake [lrange $sorted 0 [expr {$half - 1}]] increasing] [snake [lrange $sorted $half end] decreasing]]
}

# Cut the core flops into seven strips of equal count, west to east
set core_chains 7
set core_members [lsort -integer -index 1 [dict get $flops core_clk]]
set total [llength $core_members]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [list core_clk [loop_order [lrange $core_members $first $last]]]
}
lappend chains [list fabric_clk [loop_order [dict get $flops fabric_clk]]]

# Keep a synchronizer's first stage off the end of a chain
# Its output would otherwise reach scan_out unsynchronized in functional mode.
set ordered {}
foreach chain $chains {
    lassign $chain clock members
    set names [lmap entry $members { lindex $entry 0 }]
    set index [expr {[llength $names] - 1}]
    while {$index > 0 && [string match *stage1_q* [lindex $names $index]]} {
        incr index -1
    }
    if {$index < [llength $names] - 1} {
        set moved [lindex $names $index]
        set names [concat [lreplace $names $index $index] [list $moved]]
    }
    lappend ordered [list $clock $names]
}

# Stitch each chain from its scan_in to its scan_out
set report [open $report_dir/scan_chains.txt w]
set order_file [open $report_dir/scan_order.txt w]
puts $report [format "%-6s %-11s %7s  %-9s  %s" chain clock length inversion "first and last flop"]
set chain 0
foreach entry $ordered {
    lassign $entry clock names
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_${chain}_[incr ::unloaded]"]
            [$inst findITerm QN] connect $previous
        }
        puts $order_file "$chain $name"
    }

    # Drive scan_out from the last flop through the port buffer
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set buffer "NULL"
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous

    # Remove the tie cell that the port buffer no longer needs
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    # Record the parity, since every SDFH inverts through QN
    set inversion [expr {[llength $names] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-11s %7d  %-9s  %s %s" $chain $clock [llength $names] $inversion [list [lindex $names 0]] [list [lindex $names end]]]
    incr chain
}
close $report
close $order_file
puts [exec cat $report_dir/scan_chains.txt]

# Buffer each scan input between its port and its first flop
# buffer_ports leaves out inputs under case analysis, and the functional
# constraints hold scan_in at 0, so sign-off of run rel-3 found all eight scan
# inputs meeting a flop with no buffer between. Each buffer starts inside the
# core beside its pin and is legalized below.
set core [$block getCoreArea]
set scan_buffers 0
for {set chain 0} {$chain < [llength $ordered]} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell [lindex $min_buffer 0] -net [get_nets [$net getName]] \
        -location [list [um $x] [um $y]] -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
    incr scan_buffers
}
puts "Buffered $scan_buffers scan inputs"

# Buffer scan_en and the new loads, then legalize the wider flops
# Repair skips a net held constant, so scan_en is freed for it. Left with
# 6,745 pins, it stopped global routing (GRT-0229).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
report_design_area

save_stage 9_scan.odb
