# Last hold misses after the post-route repair, as an ECO of the routed database
#
# The post-route repair mends hold by flavour alone: on a missing path it
# slows the data path's cells to the slowest flavour (R). Where every cell
# of the path already is R, a miss stays: in the ECO revision of the repaired
# RTL (run rel-11e), u_bank_write_crossbar/bank_chip_enable[2] to the scan
# input of g_lane[1].u_lane/adder_b[169], through two R hold buffers, missed
# by 6.4 ps at FF in both modes. This stage, in sessions of its own:
#   probe  extracts the repaired route once, then times it at SS, TT and FF
#          in the func and shift modes, one corner and mode a session, and
#          lists the endpoints under route_hold_target ps of hold slack, and
#          at SS the setup slack of every endpoint
#   edit   puts a chain of hold_buffer cells in front of each such endpoint
#          pin, one for each hold_buffer_ps of slack missing, where the
#          endpoint keeps route_hold_setup_reserve ps of setup slack at SS
#          for each buffer; places them at the pin, legalizes them with
#          every other cell locked, and routes the changed nets globally
#   route  routes the changed nets in their grown guides with route clean's
#          route session, every other net keeping its wires; the result is
#          kept only if it ends with no marker, no antenna violation and no
#          net without wires
# A route without hold misses, or whose buffers' route is not kept, is
# copied as it is, and the sign-off shows the miss. It reads
# 12_route_repair.odb and writes 12_route_hold.odb.

source flow/common.tcl
set mode [expr {[info exists ::env(ROUTE_HOLD_MODE)] ? $::env(ROUTE_HOLD_MODE) : "main"}]
set hold_buffer BUFx2_ASAP7_75t_R
# The least delay of one such buffer at FF on a short net, with margin: 12.5
# to 15.6 ps in the repaired base's sign-off reports
set hold_buffer_ps 10.0
set setup_list_ps 200.0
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
if {![dict size $worst_hold]} {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "No endpoint under $route_hold_target ps of hold slack at any corner; wrote 12_route_hold.odb"
    exit
}

# Edit: buffer chains in front of the missing endpoints
open_stage 12_route_repair.odb
set block [ord::get_db_block]
set db [ord::get_db]
set master [$db findMaster $hold_buffer]
if {$master eq "NULL"} {
    error "no master $hold_buffer"
}
global_route -start_incremental
set touched [dict create]
set buffers {}
set index 0
set report [open $report_dir/route_hold.txt w]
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
        lappend buffers $buffer
        dict set touched [$out_net getName] 1
        set feed $out_net
    }
    $iterm connect $feed
    puts $report "buffered $pin hold $slack ps setup $setup ps at SS: $count $hold_buffer on net [$net getName]"
    puts "Buffered $pin (hold $slack ps, setup $setup ps at SS) with $count $hold_buffer"
}
close $report
if {![llength $buffers]} {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "No hold miss that this stage mends; wrote 12_route_hold.odb"
    exit
}

# Legalize the buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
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
foreach buffer $buffers {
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
    puts "Kept the hold buffers' route ([llength $buffers] buffers, [dict size $touched] nets); wrote 12_route_hold.odb"
} else {
    copy_stage 12_route_repair.odb 12_route_hold.odb
    puts "The hold buffers' route left $markers markers, $antenna antenna violations and $unrouted nets without wires; the route stays without them, its hold misses too"
}
