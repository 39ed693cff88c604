# Post-route repair

source flow/common.tcl

# Apply the swaps to the routed database in a session of its own
# Extraction rewrites the wires in the database that it reads, and the router
# then read wires of zero length there (run rel-4), so the extracted database
# is never saved. This session opens the route as the router left it
# (12_route_clean.odb, the route fix's route with its last markers' nets
# routed again).
if {[info exists ::env(ROUTE_REPAIR_SWAPS)]} {
    read_db $build_dir/12_route_clean.odb
    set block [ord::get_db_block]
    set db [ord::get_db]
    set handle [open $::env(ROUTE_REPAIR_SWAPS)]
    set swapped 0
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line name master
        set inst [$block findInst $name]
        set new [$db findMaster $master]
        if {$inst eq "NULL" || $new eq "NULL" || ![$inst swapMaster $new]} {
            error "cannot swap $name to $master"
        }
        incr swapped
    }
    close $handle
    puts "Swapped the flavour of $swapped cells on the route"
    save_stage 12_route_repair.odb
    exit
}

read_corner_libraries
read_db $build_dir/12_route_clean.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Extract the routed wires and read them at each corner
# The ASAP7 rules hold one process corner, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_route.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/12_route.spef
}

# Report slew, capacitance, fanout, setup and hold
proc report_repair {stage} {
    global report_dir
    report_corners $stage
    set summary [open $report_dir/${stage}_summary.txt a]
    foreach {check count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                               fanout [sta::max_fanout_violation_count]] {
        puts $summary "${check}_violations $count"
        puts "$stage: $count pins over their $check limit"
    }
    puts $summary "slew_worst_slack [sta::max_slew_check_slack]"
    close $summary
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 200 > $report_dir/${stage}_electrical.txt
}

# Time the routed database before repair
# The SDC is read after the SPEF, so that the port budgets take the mean
# register arrival on the extracted clock wires, as in sign-off.
set ::clock_tree_built 1
read_constraints constraints/malabo_ftr_func.sdc
report_repair route_repair_before

# Note every cell before repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair setup by threshold voltage alone
# A swap between the L, R and SL flavours of a cell keeps its footprint and
# its pins, so every routed wire stays valid and nothing is routed again.
# Repair that buffers, resizes or moves cells needs an incremental route, and
# that route laid the whole design over the routed wires in runs rel-3 and
# rel-4 (1.6 and 3.8 million markers in its first round, then a crash), so
# slew and hold are repaired by flavour too, below.
# The resizer's swaps call the global router back, which crashes without an
# incremental session open (GRT addDirtyNet, run rel-4), so one is opened and
# never routed.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -max_passes $setup_repair_passes -verbose

# Swap one cell to the next flavour, slower (-1) or faster (+1)
# Returns the new master's name, or nothing where there is none. The cell
# keeps its function and footprint, so the flow's list of cells not to use,
# which bars scan flops from synthesis and repair, does not apply.
proc swap_flavour {cell step} {
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
        return ""
    }
    set order {R L SL}
    set index [expr {[lsearch -exact $order $flavour] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return ""
    }
    set new ${base}_ASAP7_75t_[lindex $order $index]
    if {[[ord::get_db] findMaster $new] eq "NULL"} {
        return ""
    }
    replace_cell $cell $new
    if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ne $new} {
        error "[get_full_name $cell] did not take $new"
    }
    return $new
}

# Pins over their slew limit, read from the violator report
proc slew_violators {} {
    with_output_to_variable text { report_check_types -max_slew -violators -max_count 100000 }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Repair slew by flavour alone
# Each net with a pin over its slew limit gets its driver one flavour faster,
# whose stronger output stage sharpens the edge, for up to two passes (R to
# L to SL). Nets that this does not bring under the limit stay listed in the
# report after repair.
proc swap_for_slew {} {
    set swaps 0
    for {set pass 0} {$pass < 2} {incr pass} {
        set drivers {}
        foreach pin_name [slew_violators] {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        set changed 0
        foreach cell [dict values $drivers] {
            if {[swap_flavour $cell 1] ne ""} {
                incr changed
            }
        }
        puts "Slew pass $pass: [dict size $drivers] drivers of nets over the limit, $changed swapped faster"
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Repair hold by flavour alone
# On each path that misses hold, the cell of the data path (the launching
# register included) with the most setup slack goes one flavour slower, if it
# keeps setup_reserve of setup slack, until the path meets hold_target or no
# cell is left to slow. The clock tree is not touched. Each pass first reads
# every path's output pins, then their setup slack, then swaps: reading a
# pin's setup slack while min paths are still held makes OpenSTA rebuild
# them, and it aborted on the stale paths in run rel-5 (run hold-1).
proc swap_for_hold {hold_target setup_reserve} {
    set swaps 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set paths [find_timing_paths -path_delay min -slack_max $hold_target \
                       -group_path_count 1000 -endpoint_path_count 1]
        set path_pins {}
        foreach path_end $paths {
            set outputs {}
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[string match */CLK $name]} {
                    break
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $name
                }
            }
            lappend path_pins $outputs
        }
        set count [llength $paths]
        unset paths
        set chosen {}
        foreach outputs $path_pins {
            set best ""
            set best_slack $setup_reserve
            foreach name $outputs {
                set pin [get_pins $name]
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} {
                    continue
                }
                set slack [get_property $pin slack_max]
                if {$slack > $best_slack && [regexp {_ASAP7_75t_(L|SL)$} [get_property $cell ref_name]]} {
                    set best $cell
                    set best_slack $slack
                }
            }
            if {$best ne ""} {
                dict set chosen [get_full_name $best] $best
            }
        }
        set changed 0
        foreach cell [dict values $chosen] {
            if {[swap_flavour $cell -1] ne ""} {
                incr changed
            }
        }
        puts "Hold pass $pass: $count paths under $hold_target ps, $changed cells swapped slower"
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Repair setup by flavour where the resizer left paths under the target
# The resizer's swaps stopped with one endpoint at -0.009 ps at SS on run
# close-1's route, on a path that still held R and L cells. On each path
# under setup_target, every R cell of the data path goes to L, or where none
# is left every L cell to SL, if the cell's output keeps hold_reserve of hold
# slack, for up to ten passes. The target stands a little above zero, since
# sign-off extracts the route again.
proc swap_for_setup {setup_target hold_reserve} {
    set swaps 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set paths [find_timing_paths -path_delay max -slack_max $setup_target \
                       -group_path_count 1000 -endpoint_path_count 1]
        set path_pins {}
        foreach path_end $paths {
            # The path's pins run from the endpoint back to the clock source,
            # so the data path ends at the launching register's clock pin.
            # Read forward, the first pass of run close-2 took the launch
            # clock's buffers for the data path and swapped 9 of them.
            set outputs {}
            foreach pin [[$path_end path] pins] {
                set name [get_full_name $pin]
                if {[string match */CLK $name]} {
                    break
                }
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs $name
                }
            }
            lappend path_pins $outputs
        }
        set count [llength $paths]
        unset paths
        set chosen {}
        foreach outputs $path_pins {
            foreach flavour {R L} {
                set cells {}
                foreach name $outputs {
                    set pin [get_pins $name]
                    set cell [get_cells -quiet -of_objects $pin]
                    if {$cell eq "" || ![string match *_ASAP7_75t_$flavour [get_property $cell ref_name]]} {
                        continue
                    }
                    if {[get_property $pin slack_min] > $hold_reserve} {
                        lappend cells $cell
                    }
                }
                if {[llength $cells]} {
                    foreach cell $cells {
                        dict set chosen [get_full_name $cell] $cell
                    }
                    break
                }
            }
        }
        set changed 0
        foreach cell [dict values $chosen] {
            if {[swap_flavour $cell 1] ne ""} {
                incr changed
            }
        }
        puts "Setup pass $pass: $count paths under $setup_target ps, $changed cells swapped faster"
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    return $swaps
}

# Slew first, since its faster drivers can take hold away, then hold
puts "Swapped [swap_for_slew] drivers faster for slew"
# The hold pass can be switched off here; it is on.
set route_hold_swaps 1
if {$route_hold_swaps} {
    puts "Swapped [swap_for_hold $route_hold_target $route_hold_setup_reserve] cells slower for hold"
} else {
    puts "Hold is not repaired after the route (route_hold_swaps 0)"
}
puts "Swapped [swap_for_setup $route_setup_target $route_setup_hold_reserve] cells faster for setup"

# Check that only flavours changed
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "repair added $name"
    }
    lassign [dict get $before $name] master x y orient
    set now [[$inst getMaster] getName]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "repair moved $name"
    }
    if {$now ne $master} {
        if {[regsub {_ASAP7_75t_(L|R|SL)$} $now ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master ""]} {
            error "repair changed $name from $master to $now, not only its flavour"
        }
        incr swapped
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "repair removed cells"
}
puts "Repair swapped the flavour of $swapped cells and moved none"

# Report on the same wires
report_repair route_repair_after

# Write the swaps and apply them to the route
set handle [open $build_dir/12_route_repair_swaps.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
        puts $handle [list $name [[$inst getMaster] getName]]
    }
}
close $handle
exec env ROUTE_REPAIR_SWAPS=$build_dir/12_route_repair_swaps.txt openroad -no_init -no_splash -exit flow/route_repair.tcl \
    -log $build_dir/logs/12_route_repair_swaps.log >@ stdout 2>@ stderr
