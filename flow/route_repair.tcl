# Post-route repair

source flow/common.tcl
set part [expr {[info exists ::env(ROUTE_REPAIR_PART)] ? $::env(ROUTE_REPAIR_PART) : "repair"}]
read_corner_libraries
read_db $build_dir/[expr {$part eq "repair" ? "12_route.odb" : "12_route_repair_global.odb"}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Stop after the incremental global route when asked
set stop_after [expr {[info exists ::env(ROUTE_REPAIR_STOP)] ? $::env(ROUTE_REPAIR_STOP) : ""}]
if {$stop_after ni {"" global_route}} {
    error "ROUTE_REPAIR_STOP is '$stop_after', not global_route"
}

# Extract the routed wires and read them at each corner
# The ASAP7 rules hold one process corner, so both corners read the same file.
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
    global platform_dir timing_corners
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    puts "Extracted and read $spef at $timing_corners"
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

# Destroy the wires of a list of nets
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Repair in the first session
if {$part eq "repair"} {
    # Time the routed database before repair
    # The SDC is read after the SPEF, so that the port budgets take the mean
    # register arrival on the extracted clock wires, as in sign-off.
    extract_routed $build_dir/12_route.spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_func.sdc
    report_repair route_repair_before

    # Note every cell and the pins of every net before repair
    proc cell_places {} {
        set places {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
        return $places
    }
    proc net_pins {} {
        set pins {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set terms {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
            foreach bterm [$net getBTerms] {
                lappend terms [list [$bterm getName]]
            }
            dict set pins [$net getName] [lsort $terms]
        }
        return $pins
    }
    set places_before [cell_places]
    set pins_before [net_pins]

    # Track the nets that repair touches
    global_route -start_incremental

    # Free scan_en while repairing, as at global route
    unset_case_analysis [get_ports scan_en]

    # Repair slew, capacitance and fanout, then setup, then hold with a margin
    # Repair times the nets that it changes without wires (EST-0027), so the
    # figures after it are optimistic on those nets until they are routed and
    # extracted again.
    repair_design -verbose
    repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -verbose
    time_scan_ports_for_hold
    repair_timing -hold -hold_margin $hold_margin -verbose
    untime_scan_ports
    set_case_analysis 0 [get_ports scan_en]
    report_repair route_repair_estimated

    # Legalize only new and resized cells
    # Every cell that repair left as it was is locked while the placer runs, so
    # the routed wires around it stay valid, and is set back to PLACED after.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] &&
            [dict get $places_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "Locked [llength $locked] unchanged cells"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
    check_placement -verbose

    # Count the cells that repair added, resized, moved or removed
    set added 0
    set changed 0
    set places_after [cell_places]
    dict for {name place} $places_after {
        if {![dict exists $places_before $name]} {
            incr added
        } elseif {[dict get $places_before $name] ne $place} {
            incr changed
        }
    }
    set removed 0
    foreach name [dict keys $places_before] {
        if {![dict exists $places_after $name]} {
            incr removed
        }
    }
    puts "Repair added $added cells, resized or moved $changed and removed $removed"

    # Name the masters of the removed cells, so that the count can be read
    set removed_masters {}
    foreach name [dict keys $places_before] {
        if {![dict exists $places_after $name]} {
            dict incr removed_masters [lindex [dict get $places_before $name] 0]
        }
    }
    dict for {master count} $removed_masters {
        puts "Removed $count cells of $master"
    }

    # Destroy the wires of every net whose pins changed or moved
    set touched {}
    dict for {name terms} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
            lappend touched [$block findNet $name]
        }
    }
    puts "Destroyed the wires of [destroy_wires $touched] of [llength $touched] changed nets"

    # Route the changed nets globally
    global_route -end_incremental -congestion_report_file $report_dir/congestion_route_repair.rpt -allow_congestion
    write_guides $build_dir/12_route_repair.guide
    save_stage 12_route_repair_global.odb
    if {$stop_after eq "global_route"} {
        puts "Stopped after the incremental global route, as ROUTE_REPAIR_STOP asks"
        exit
    }

    # Route in a session of its own
    # Routed in the session that ran the incremental global route, the router
    # took the whole design as new and laid it over the routed wires (1,612,226
    # markers 30% into its first round, run rel-3), even with the guides of the
    # wired nets cleared. From the saved database and its guide file, as the ECO
    # route does, it keeps the wires of every net without a guide.
    exec env ROUTE_REPAIR_PART=route openroad -no_init -no_splash -threads $threads -exit flow/route_repair.tcl \
        -log $build_dir/logs/12_route_repair_route.log >@ stdout 2>@ stderr
    exit
}

read_guides $build_dir/12_route_repair.guide

# Keep guides only on the nets without wires
# With a guide on every net the router took the whole design as new and laid
# it over the routed wires (1,610,080 markers 30% into its first round, run
# rel-3). A net that keeps its wires keeps them as they are.
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } elseif {[llength [$net getGuides]]} {
        incr guided
    }
}
puts "Routing $guided nets without wires; every other net keeps its wires"

# Route the changed nets in detail
# The router can stop on DRT-1231 at a pin without an access point, on a net
# that repair did not touch. That net's wires are destroyed too and the route
# is run again, a few times at most.
set rounds [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $repair_route_rounds}]
set route_options [list -droute_end_iter $rounds]
set_routing_layers -signal [join $route_layers -]
for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_options -output_drc $report_dir/route_repair_drc.rpt -verbose 1} message]} {
        break
    }
    if {$attempt >= 5 || ![regexp {DRT-1231.*?Pin (\S+) does not have access point} $message -> pin]} {
        error "detailed_route: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "detailed_route: $message, and no instance of that name"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "Attempt $attempt: $pin has no access point; destroying the wires of [$net getName]"
    destroy_wires [list $net]
}
check_antennas -report_file $report_dir/route_repair_antenna.rpt

# Report on the rerouted wires
extract_routed $build_dir/12_route_repair.spef
set ::clock_tree_built 1
read_constraints constraints/malabo_ftr_func.sdc
report_repair route_repair_after

save_stage 12_route_repair.odb
