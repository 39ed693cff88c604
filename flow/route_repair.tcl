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

# The core clock's port registers, as sign-off counts them: a register
# whose D pin is reached from a budgeted input, or whose output reaches a
# budgeted output, through any combinational logic (flow/cts.tcl finds the
# same set). Returns their clock pins in the timer.
proc core_port_register_pins {} {
    set block [ord::get_db_block]
    set found [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set name [$bterm getName]
        if {[$bterm getIoType] eq "INPUT" && ([string match s_slope_t* $name] || $name eq "m_layer_tready")} {
            lappend forward $net
        } elseif {[$bterm getIoType] eq "OUTPUT" && ([string match m_layer_t* $name] || $name eq "s_slope_tready")} {
            lappend backward $net
        }
    }
    foreach {direction pending} [list forward $forward backward $backward] {
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen $direction,[$net getId]]} {
                continue
            }
            dict set seen $direction,[$net getId] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(ICG|DHL|DLL)} [$master getName]]} {
                    continue
                }
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] [$inst findITerm CLK]
                    }
                    continue
                }
                foreach next [$inst getITerms] {
                    if {($direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                        lappend pending [$next getNet]
                    }
                }
            }
        }
    }
    set pins {}
    foreach iterm [dict values $found] {
        set pin [sta::find_pin [$iterm getName /]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for [$iterm getName /]"
        }
        lappend pins $pin
    }
    if {![llength $pins]} {
        error "no port register found on the core clock"
    }
    return $pins
}

# The late rising arrival of a pin at SS, the later of the two corners
proc late_rise {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $time
}

# The mean late arrival at the core clock's registers
proc core_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters} {
            continue
        }
        if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_property $clock name }]} {
            continue
        }
        set sum [expr {$sum + [late_rise $pin]}]
        incr count
    }
    if {!$count} {
        error "no core_clk register to average"
    }
    return [expr {$sum / $count}]
}

# The clock buffers from a clock pin up to its clock gate or port, the
# nearest first
proc clock_buffers_above {pin} {
    set found {}
    while {1} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set cell [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $cell ref_name]]} {
            break
        }
        lappend found $cell
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return $found
}

# Bring the port registers into sign-off's window by clock buffer flavour
# Sign-off holds each port register within 5% of the period (50 ps) of the
# register mean at every corner, on the extracted route. The tree stage
# balances them on the placement estimate, and the routed clock wires move
# them by some ps more. For each port register more than route_port_limit
# ps after the mean at SS, the nearest buffer above its clock pin that has
# a faster flavour goes one flavour faster (and one more than the limit
# before the mean, one slower), for up to three passes; a swap keeps the
# footprint and pins, so no wire changes. The buffer speeds or slows every
# register below it, and the repairs below time the new clock.
proc swap_for_port_window {limit} {
    set pins [core_port_register_pins]
    set kept [dict create]
    # The buffers above the port budgets' reference pins keep their flavour,
    # so that the budgets read with the SDC still count from a register at
    # the mean: the SDC is not read again, since an input delay with a
    # reference pin cannot be replaced in the timer
    set references {}
    foreach name [array names ::clock_arrival::chosen core_clk,*] {
        set reference $::clock_arrival::chosen($name)
        lappend references $reference
        foreach cell [clock_buffers_above $reference] {
            dict set kept [get_full_name $cell] 1
        }
    }
    if {![llength $references]} {
        error "the SDC chose no core_clk reference pin for the port budgets"
    }
    set swaps 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set mean [core_register_mean]
        set faster [dict create]
        set slower [dict create]
        set outside 0
        set worst 0.0
        foreach pin $pins {
            set offset [expr {[late_rise $pin] - $mean}]
            set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
            if {abs($offset) <= $limit} {
                continue
            }
            incr outside
            foreach cell [clock_buffers_above $pin] {
                if {[dict exists $kept [get_full_name $cell]]} {
                    continue
                }
                set flavour [regsub {^.*_ASAP7_75t_} [get_property $cell ref_name] ""]
                if {($offset > 0 && $flavour in {R L}) || ($offset < 0 && $flavour in {L SL})} {
                    dict set [expr {$offset > 0 ? "faster" : "slower"}] [get_full_name $cell] $cell
                    break
                }
            }
        }
        puts [format "Port window pass %d: mean %.1f ps, %d of %d port registers beyond %.1f ps, worst %+.1f ps" \
            $pass $mean $outside [llength $pins] $limit $worst]
        set changed 0
        foreach {kind step} {faster 1 slower -1} {
            foreach cell [dict values [set $kind]] {
                if {[swap_flavour $cell $step] ne ""} {
                    incr changed
                    puts "  [get_full_name $cell] to [get_property $cell ref_name]"
                }
            }
        }
        incr swaps $changed
        if {!$changed} {
            break
        }
    }
    set mean [core_register_mean]
    foreach reference $references {
        puts [format "Port budget reference %s: %+.1f ps from the register mean" [get_full_name $reference] \
            [expr {[late_rise $reference] - $mean}]]
    }
    return $swaps
}

# The ECO revision's copy of this script sets this to 0: its clock tree is
# the base's, and frozen
set route_port_swaps 1
set route_port_limit 30.0
if {$route_port_swaps} {
    puts "Swapped [swap_for_port_window $route_port_limit] clock buffers for the port window"
} else {
    puts "The clock tree is kept as it is (route_port_swaps 0)"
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
