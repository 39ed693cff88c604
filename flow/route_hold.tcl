# Last setup and hold misses after the post-route repair, as an ECO of the
# routed database
#
# The post-route repair mends setup and hold by flavour alone. Where every
# cell of a setup path is already SL, or every cell of a hold path already
# R, a miss stays: in the ECO revision of the repaired RTL (run rel-11e),
# u_bank_write_crossbar/bank_chip_enable[2] to the scan input of
# g_lane[1].u_lane/adder_b[169], through two R hold buffers, missed by 6.4 ps
# at FF in both modes. This stage, in sessions of its own:
#   probe  extracts the repaired route once, then times it at SS, TT and FF
#          in the func and shift modes, one corner and mode a session, and
#          lists the endpoints under route_hold_target ps of hold slack, and
#          at SS the setup slack of every endpoint
#   size   where an endpoint has under route_setup_floor ps of setup slack
#          at SS, times the extracted route at SS in the func mode and lets
#          the resizer size up the combinational cells of those paths alone
#          (every other cell don't-touch), for route_setup_margin ps
#   edit   swaps the sized cells' masters; puts a chain of hold_buffer cells
#          in front of each hold endpoint pin, one for each hold_buffer_ps of
#          slack missing, where the endpoint keeps route_hold_setup_reserve
#          ps of setup slack at SS for each buffer; places the buffers at the
#          pin, legalizes the new and sized cells with every other cell
#          locked, and routes the changed nets globally
#   route  routes the changed nets in their grown guides with route clean's
#          route session, every other net keeping its wires; the result is
#          kept only if it ends with no marker, no antenna violation and no
#          net without wires
# A route without misses, or whose edits' route is not kept, is copied as
# it is, and the sign-off shows the misses. It reads 12_route_repair.odb and
# writes 12_route_hold.odb.

source flow/common.tcl
set mode [expr {[info exists ::env(ROUTE_HOLD_MODE)] ? $::env(ROUTE_HOLD_MODE) : "main"}]
set hold_buffer BUFx2_ASAP7_75t_R
# The least delay of one such buffer at FF on a short net, with margin: 12.5
# to 15.6 ps in the repaired base's sign-off reports
set hold_buffer_ps 10.0
set setup_list_ps 200.0
# Setup: endpoints under route_setup_floor ps at SS after the flavour swaps
# are sized for route_setup_margin ps, which leaves room for the route of
# the sized cells' nets and for sign-off's own extraction (the repair's
# 2 ps target read +2.0 to +2.1 ps at sign-off in runs rel-11 and rel-12e)
set route_setup_floor 1.0
set route_setup_margin 6.0
set setup_size_passes 10
set setup_size_list $report_dir/route_setup_sizes.txt
set probe_spef $build_dir/12_route_hold_probe.spef
set modes {func shift}

proc copy_stage {from to} {
    global build_dir
    file copy -force $build_dir/$from $build_dir/$to
    # file copy keeps the source's date, which make would read as stale
    file mtime $build_dir/$to [clock seconds]
}

proc find_inst {block name} {
    set plain [string map {\\ ""} $name]
    foreach variant [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]] {
        set inst [$block findInst $variant]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Extract once; the database read here is never saved
if {$mode eq "extract"} {
    read_libraries SS
    read_db $build_dir/12_route_repair.odb
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $probe_spef.partial
    file rename -force $probe_spef.partial $probe_spef
    exit
}

# One corner and mode: hold misses, and at SS every endpoint's setup slack
# under setup_list_ps, a line each: hold|setup pin slack_ps
if {$mode eq "probe"} {
    set corner $::env(ROUTE_HOLD_CORNER)
    set sdc_mode $::env(ROUTE_HOLD_SDC_MODE)
    read_libraries $corner
    read_db $build_dir/12_route_repair.odb
    read_spef $probe_spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_$sdc_mode.sdc
    set out $report_dir/route_hold_probe_${corner}_$sdc_mode.txt
    set handle [open $out.partial w]
    set holds 0
    # Times in the libraries' unit, ps
    foreach path_end [find_timing_paths -path_delay min -slack_max $route_hold_target \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [$path_end pin]]
        set slack [get_property $path_end slack]
        puts $handle [list hold $pin [format %.2f $slack]]
        puts "Hold at $corner ($sdc_mode): $pin [format %.2f $slack] ps"
        incr holds
    }
    if {$corner eq "SS"} {
        foreach path_end [find_timing_paths -path_delay max -slack_max $setup_list_ps \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            puts $handle [list setup [get_full_name [$path_end pin]] [format %.2f [get_property $path_end slack]]]
        }
    }
    close $handle
    file rename -force $out.partial $out
    puts "Probe at $corner ($sdc_mode): $holds endpoints under $route_hold_target ps of hold slack"
    exit
}

# Size: the combinational cells of the paths under route_setup_floor at SS,
# each sized up by the resizer on the extracted wires; writes a line
# "instance master" for each cell whose master changed
if {$mode eq "size"} {
    read_libraries SS
    read_db $build_dir/12_route_repair.odb
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
    read_spef $probe_spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_func.sdc
    set block [ord::get_db_block]
    set cells [dict create]
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $route_setup_floor \
                          -group_path_count 100000 -endpoint_path_count 1] {
        lappend endpoints [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
        # The path's pins run from the endpoint back to the clock source;
        # the data path ends at the launching register's clock pin
        foreach pin [[$path_end path] pins] {
            if {[string match */CLK [get_full_name $pin]]} {
                break
            }
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]} {
                continue
            }
            dict set cells [get_full_name $cell] [list $cell $master]
        }
    }
    foreach entry $endpoints {
        puts [format "Setup at SS before sizing: %s %.2f ps" {*}$entry]
    }
    if {![llength $endpoints]} {
        # The misses are in the shift mode alone, which this session does not size
        puts "No endpoint under $route_setup_floor ps of setup slack at SS in the func mode; nothing sized"
        close [open $setup_size_list w]
        exit
    }
    if {![dict size $cells]} {
        error "[llength $endpoints] endpoints under $route_setup_floor ps of setup slack, but no combinational cell on their paths"
    }
    # Only the paths' own cells may change
    set_dont_touch [get_cells *]
    foreach entry [dict values $cells] {
        unset_dont_touch [lindex $entry 0]
    }
    # The resizer calls the global router back, which needs an incremental
    # session open (run rel-4); it is never routed here
    global_route -start_incremental
    repair_timing -setup -sequence sizeup -setup_margin $route_setup_margin -max_passes $setup_size_passes \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
    foreach entry $endpoints {
        set pin [lindex $entry 0]
        puts [format "Setup at SS after sizing, wires of the sized cells estimated: %s %.2f ps" $pin \
            [get_property [get_pins $pin] slack_max]]
    }
    set handle [open $setup_size_list.partial w]
    dict for {name entry} $cells {
        lassign $entry cell master
        set now [get_property $cell ref_name]
        if {$now ne $master} {
            puts $handle [list $name $now]
            puts "Sized $name from $master to $now"
        }
    }
    close $handle
    file rename -force $setup_size_list.partial $setup_size_list
    exit
}

# Main: extract, then the six timing sessions, three at a time
file delete -force $probe_spef
exec env ROUTE_HOLD_MODE=extract openroad -no_init -no_splash -threads $threads -exit \
    flow/route_hold.tcl -log $build_dir/logs/12_route_hold_extract.log >@ stdout 2>@ stderr
foreach sdc_mode $modes {
    set commands {}
    foreach corner {SS TT FF} {
        file delete -force $report_dir/route_hold_probe_${corner}_$sdc_mode.txt
        lappend commands "env ROUTE_HOLD_MODE=probe ROUTE_HOLD_CORNER=$corner ROUTE_HOLD_SDC_MODE=$sdc_mode\
 openroad -no_init -no_splash -threads 4 -exit flow/route_hold.tcl\
 -log $build_dir/logs/12_route_hold_probe_${corner}_$sdc_mode.log > /dev/null &"
    }
    # Each session writes its list only when it ends
    exec sh -c "[join $commands "\n"]\nwait" >@ stdout 2>@ stderr
}
set worst_hold [dict create]
set setup_slack [dict create]
foreach sdc_mode $modes {
    foreach corner {SS TT FF} {
        set file $report_dir/route_hold_probe_${corner}_$sdc_mode.txt
        if {![file exists $file]} {
            error "the probe at $corner in mode $sdc_mode wrote no list ($file): see its log"
        }
        set handle [open $file]
        foreach line [split [string trim [read $handle]] "\n"] {
            if {$line eq ""} {
                continue
            }
            lassign $line kind pin slack
            if {$kind eq "hold"} {
                if {![dict exists $worst_hold $pin] || $slack < [dict get $worst_hold $pin]} {
                    dict set worst_hold $pin $slack
                }
            } elseif {$kind eq "setup"} {
                if {![dict exists $setup_slack $pin] || $slack < [dict get $setup_slack $pin]} {
                    dict set setup_slack $pin $slack
                }
            } else {
                error "$file: line not read: $line"
            }
        }
        close $handle
    }
}
# Setup misses that the flavour swaps left, in either mode at SS
set setup_misses 0
dict for {pin slack} $setup_slack {
    if {$slack < $route_setup_floor} {
        puts "Setup at SS: $pin $slack ps"
        incr setup_misses
    }
}
set sizes {}
file delete -force $setup_size_list
if {$setup_misses} {
    exec env ROUTE_HOLD_MODE=size openroad -no_init -no_splash -threads $threads -exit flow/route_hold.tcl \
        -log $build_dir/logs/12_route_hold_size.log >@ stdout 2>@ stderr
    if {![file exists $setup_size_list]} {
        error "the sizing session wrote no list ($setup_size_list): see its log"
    }
    set handle [open $setup_size_list]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line ne ""} {
            if {[llength $line] != 2} {
                error "$setup_size_list: line not read: $line"
            }
            lappend sizes $line
        }
    }
    close $handle
    puts "$setup_misses endpoints under $route_setup_floor ps of setup slack at SS; the resizer sized [llength $sizes] cells"
}
if {![dict size $worst_hold] && ![llength $sizes]} {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "No endpoint under $route_hold_target ps of hold slack at any corner, and no cell sized for setup; wrote 12_route_hold.odb"
    exit
}

# Edit: sized cells, and buffer chains in front of the hold endpoints
open_stage 12_route_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster $hold_buffer]
if {$master eq "NULL"} {
    error "no master $hold_buffer"
}
global_route -start_incremental
set touched [dict create]
set edited_cells {}
set index 0
set report [open $report_dir/route_hold.txt w]
foreach entry $sizes {
    lassign $entry name new_name
    set inst [find_inst $block $name]
    set new_master [$db findMaster $new_name]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "cannot size $name to $new_name"
    }
    set old_name [[$inst getMaster] getName]
    if {![$inst swapMaster $new_master]} {
        error "$name did not take $new_name"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            error "sized cell $name is on the clock net [$net getName]"
        }
        dict set touched [$net getName] 1
    }
    lappend edited_cells $inst
    puts $report "sized $name from $old_name to $new_name for setup"
    puts "Sized $name from $old_name to $new_name"
}
dict for {pin slack} $worst_hold {
    set count [expr {int(ceil(($route_hold_target - $slack) / $hold_buffer_ps))}]
    set setup [expr {[dict exists $setup_slack $pin] ? [dict get $setup_slack $pin] : $setup_list_ps}]
    if {$setup < $count * $route_hold_setup_reserve} {
        puts $report "left $pin hold $slack ps: setup slack $setup ps at SS keeps no $route_hold_setup_reserve ps for each of $count buffers"
        puts "Left $pin (hold $slack ps): setup slack $setup ps at SS"
        continue
    }
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name mterm]} {
        error "pin $pin not read"
    }
    set inst [find_inst $block $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $mterm]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        error "endpoint $pin is not a connected pin of the database"
    }
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        error "endpoint $pin is on the [$net getSigType] net [$net getName]"
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "no location for $pin"
    }
    dict set touched [$net getName] 1
    $iterm disconnect
    set feed $net
    for {set k 0} {$k < $count} {incr k} {
        incr index
        set buffer [odb::dbInst_create $block $master route_hold_buffer_$index]
        set out_net [odb::dbNet_create $block route_hold_net_$index]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend edited_cells $buffer
        dict set touched [$out_net getName] 1
        set feed $out_net
    }
    $iterm connect $feed
    puts $report "buffered $pin hold $slack ps setup $setup ps at SS: $count $hold_buffer on net [$net getName]"
    puts "Buffered $pin (hold $slack ps, setup $setup ps at SS) with $count $hold_buffer"
}
close $report
if {![llength $edited_cells]} {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "No miss that this stage mends; wrote 12_route_hold.odb"
    exit
}

# Legalize the new and sized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies
foreach buffer $edited_cells {
    lassign [$buffer getLocation] x y
    puts "[$buffer getName] at ([um $x], [um $y]) um"
}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/route_hold_congestion.rpt -allow_congestion
write_guides $build_dir/12_route_hold_edit.guide
save_stage 12_route_hold_edit.odb
set handle [open $report_dir/route_hold_nets.txt w]
puts $handle [join [dict keys $touched] "\n"]
close $handle

# Route the changed nets among the kept wires with route clean's session
exec env ROUTE_CLEAN_MODE=route ROUTE_CLEAN_IN=12_route_hold_edit.odb ROUTE_CLEAN_NETS=$report_dir/route_hold_nets.txt \
    ROUTE_CLEAN_GUIDES=$build_dir/12_route_hold_edit.guide ROUTE_CLEAN_GROW=$route_fix_guide_grow \
    ROUTE_CLEAN_OUT=12_route_hold_route.odb ROUTE_CLEAN_DRC=$report_dir/route_hold_drc.rpt \
    openroad -no_init -no_splash -threads $threads -exit flow/route_clean.tcl \
    -log $build_dir/logs/12_route_hold_route.log >@ stdout 2>@ stderr
set handle [open $build_dir/12_route_hold_route.result]
lassign [string trim [read $handle]] markers antenna unrouted
close $handle
if {$markers == 0 && $antenna == 0 && $unrouted == 0} {
    copy_stage 12_route_hold_route.odb 12_route_hold.odb
    puts "Kept the edits' route ([llength $sizes] cells sized, [expr {[llength $edited_cells] - [llength $sizes]}] buffers, [dict size $touched] nets); wrote 12_route_hold.odb"
} else {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "The edits' route left $markers markers, $antenna antenna violations and $unrouted nets without wires; the route stays without them, its setup and hold misses too"
}
