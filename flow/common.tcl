# Shared OpenROAD session setup

source flow/config.tcl
set_thread_count $threads
file mkdir $report_dir

# Read the kit's views for one corner
proc read_libraries {{corner SS}} {
    global tech_lef cell_lefs macro_lefs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
}

# Read the kit's views for the slow and fast corners
proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs macro_libs platform_dir timing_corners
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$timing_corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach corner $timing_corners {
        foreach lib [concat [corner_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Read an SDC and stop on any name that matches nothing
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $sdc]} message]
    foreach query $queries {
        rename $query {}
        rename ::strict_$query $query
    }
    if {$failed} {
        error "$sdc: $message"
    }
}

# Open a stage's database with its libraries and constraints
proc open_stage {odb {corner SS}} {
    global build_dir signal_layers clock_layers platform_dir
    read_libraries $corner
    read_db $build_dir/$odb
    read_constraints constraints/malabo_ftr_func.sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $::dont_use
}

# Report setup, hold and the clocks at each corner
proc report_corners {stage} {
    global report_dir timing_corners
    set report $report_dir/${stage}_timing.txt
    set summary [open $report_dir/${stage}_summary.txt w]
    close [open $report w]
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        report_checks -scenes $corner -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        report_checks -scenes $corner -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
        foreach {check side} {setup max hold min} {
            puts $summary "${check}_wns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]"
            puts $summary "${check}_tns_${corner}_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]"
        }
        foreach clock {core_clk fabric_clk} {
            report_clock_latency -clocks $clock -scenes $corner -digits 1 >> $report
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    set cell_area 0.0
    set cell_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            incr cell_count
        }
    }
    puts $summary "cells $cell_count"
    puts $summary "cell_area_um2 [format %.1f $cell_area]"
    close $summary
    puts [exec cat $report_dir/${stage}_summary.txt]
}

# Save a stage's database
proc save_stage {odb} {
    global build_dir
    write_db $build_dir/$odb
    puts "Wrote $build_dir/$odb"
}

# Tie every supply pin, new cells' too, to its net
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Stop on any supply pin without a net
proc check_supplies {} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
            }
        }
    }
    if {$floating} {
        error "$floating supply pins have no net"
    }
    puts "Every supply pin is connected."
}

# Stop on endpoints that no constraint reaches
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set found [string trim [sta::redirect_string_end]]
    if {$found ne ""} {
        puts $found
        error "timing setup is incomplete"
    }
    puts "Every endpoint is constrained."
}

# List the macro instances of one master
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Give each load of a tie cell a tie cell of its own
# Synthesis maps each module's constants to one tie cell, and in each lane that
# net reached 407 buffers, whose inputs carried the worst slew of the tile.
proc repair_ties {} {
    foreach tie [list $::tie_low $::tie_high] {
        lassign $tie cell port
        set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
        repair_tie_fanout $library/$cell/$port
    }
}

# Time the scan ports for hold, as the shift constraints budget them
# The functional constraints hold scan_in at 0 and give the scan ports no
# budget, so hold repair never saw them, and sign-off of run rel-3 found shift
# hold 116.7 ps short at SS from scan_in[3] to its first flop, which is clocked
# 100 ps after the register mean. While scan_en is free for hold repair, the
# scan ports get the shift constraints' minimum budgets: 0 ps outside, from the
# mean register arrival of their clock (fabric_clk for chain 7, core_clk for
# the others). Setup is left untimed on them, as the functional mode leaves it.
# An input delay other than 0, such as -$port_hold_margin, tightens the
# inputs' budget for repair (see hold_inputs_with_margin).
proc time_scan_ports_for_hold {{input_delay 0}} {
    unset_case_analysis [get_ports {scan_in[*]}]
    set core [at_mean_arrival core_clk]
    set fabric [at_mean_arrival fabric_clk]
    for {set chain 0} {$chain < 8} {incr chain} {
        set outside [expr {$chain == 7 ? $fabric : $core}]
        set_input_delay {*}$outside -min $input_delay [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
}

# Functional inputs by the clock of their budget, as in the functional SDC
proc budgeted_inputs {} {
    return [list core_clk [get_ports {s_slope_tdata[*] s_slope_tvalid s_slope_tlast s_slope_tuser m_layer_tready}] \
                fabric_clk [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]]
}

# Set the functional inputs' minimum budget, from the mean register arrival
# of their clock. The specification's budget is 0 ps outside; repair is given
# -$port_hold_margin, so that an input path keeps that much hold slack over
# the clock arrivals that the detailed route moves (see port_hold_margin in
# the settings). The old minimum delays are removed first, since the mean
# register may have changed since the SDC was read.
proc set_input_hold_budget {delay} {
    foreach {clock ports} [budgeted_inputs] {
        unset_input_delay -min $ports
        set_input_delay {*}[at_mean_arrival $clock] -min $delay $ports
    }
}

# Repair hold with the tightened input budgets, scan ports timed, then put
# the functional constraints back
proc repair_hold_with_port_margin {} {
    global hold_margin port_hold_margin
    time_scan_ports_for_hold [expr {-$port_hold_margin}]
    set_input_hold_budget [expr {-$port_hold_margin}]
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_input_hold_budget 0
    untime_scan_ports
}

# Put the scan ports back as the functional constraints have them
proc untime_scan_ports {} {
    unset_input_delay -min [get_ports {scan_in[*]}]
    unset_output_delay -min [get_ports {scan_out[*]}]
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# The signal nets whose wires cross some boxes
# A box is {x0 y0 x1 y1} in database units; a net is named when a segment
# of its wire on one of the layers touches a box. Only nets whose pins'
# bounding box comes within 2 um of a box are decoded.
proc nets_with_wires_in {boxes layers} {
    set block [ord::get_db_block]
    set reach [dbu 2.0]
    set found [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set term [$net getTermBBox]
        set near {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$term xMax] + $reach >= $x0 && [$term xMin] - $reach <= $x1 &&
                [$term yMax] + $reach >= $y0 && [$term yMin] - $reach <= $y1} {
                lappend near $box
            }
        }
        if {![llength $near]} {
            continue
        }
        $decoder begin [$net getWire]
        set layer ""
        set last ""
        set hit 0
        while {!$hit} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
                $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [[$decoder getLayer] getName]
                set last ""
                continue
            }
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
                continue
            }
            set point [lrange [$decoder getPoint] 0 1]
            if {$layer in $layers} {
                set from [expr {$last eq "" ? $point : $last}]
                set sx0 [expr {min([lindex $from 0], [lindex $point 0])}]
                set sx1 [expr {max([lindex $from 0], [lindex $point 0])}]
                set sy0 [expr {min([lindex $from 1], [lindex $point 1])}]
                set sy1 [expr {max([lindex $from 1], [lindex $point 1])}]
                foreach box $near {
                    lassign $box x0 y0 x1 y1
                    if {$sx1 >= $x0 && $sx0 <= $x1 && $sy1 >= $y0 && $sy0 <= $y1} {
                        set hit 1
                        break
                    }
                }
            }
            set last $point
        }
        if {$hit} {
            dict set found [$net getName] 1
        }
    }
    return [dict keys $found]
}

# The guides of a guide file, by net
proc guide_blocks {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set blocks [dict create]
    set name ""
    set body {}
    foreach line $lines {
        if {$name eq ""} {
            if {[string trim $line] ne ""} {
                set name [string trim $line]
                set body {}
            }
        } elseif {[string trim $line] eq ")"} {
            dict set blocks $name [join $body "\n"]
            set name ""
        } elseif {[string trim $line] ne "("} {
            lappend body $line
        }
    }
    if {$name ne ""} {
        error "$file ends inside the guide of $name"
    }
    return $blocks
}

# The next drive strength of a cell's own family and flavour
# ASAP7 names a cell BASExDRIVE_ASAP7_75t_FLAVOUR, the drive written with p
# for a point (x1p5) and a trailing f for the fast variants (x6f). Masters
# that the flow does not use are skipped, except by a pattern that the cell's
# own master matches: the scan flops are barred from synthesis and repair
# (SDF*), and a scan flop may still take the next size of its own kind.
proc drive_of {name} {
    if {![regexp {^(.+?)x(\d+(?:p\d+)?)f?_ASAP7_75t_(L|R|SL)$} $name -> base drive flavour]} {
        return ""
    }
    return [list $base [string map {p .} $drive] $flavour]
}
proc next_size {master_name} {
    global dont_use
    set own [drive_of $master_name]
    if {$own eq ""} {
        return ""
    }
    lassign $own base drive flavour
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            set other [drive_of $name]
            if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 2] ne $flavour} {
                continue
            }
            set skip 0
            foreach pattern $dont_use {
                if {[string match $pattern $name] && ![string match $pattern $master_name]} {
                    set skip 1
                }
            }
            set other_drive [lindex $other 1]
            if {!$skip && $other_drive > $drive && ($best eq "" || $other_drive < $best_drive)} {
                set best $name
                set best_drive $other_drive
            }
        }
    }
    return $best
}
