# Last router markers and slew misses: an ECO of the detailed route

# The detailed route stage can end its bounded rounds with a few markers left,
# and later rounds over the whole die move them only slowly (run close-1:
# 8 markers after rounds 13 to 15, 5 after 16 to 18, 1 after 19 and 20). The route's wires can
# also leave nets over the slew limit whose drivers no flavour swap of the
# repair stage can bring under it (run close-1: one lane 0 net at 331 ps with
# an SL driver, after rel-5's 56 pins). This stage edits the route as the
# ECO does, in three sessions:
#   probe  extract the detailed route stage's route (12_route_raw.odb) and
#          list the nets over the slew limit at SS
#   edit   size up each such driver one step, legalize it with every other
#          cell locked, drop the wires of its nets and of the signal nets
#          that the markers name, route those nets globally again
#   route  route the nets without wires, every other net keeping its wires
# A route without markers and without slew misses is copied as it is. The
# stage writes 12_route.odb.

source flow/common.tcl
set mode [expr {[info exists ::env(ROUTE_FIX_MODE)] ? $::env(ROUTE_FIX_MODE) : "main"}]
set probe_file $report_dir/route_fix_slew.txt
set edit_odb 12_route_fix_edit.odb
set edit_guide $build_dir/12_route_fix.guide

# Count the markers of a router report and name their nets
proc marker_report {report} {
    if {![file exists $report]} {
        error "the router wrote no marker report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type:} $text]
    set names {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        lappend names $name
    }
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline -line \
                                     {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return [list $markers [lsort -unique $names] $boxes]
}

# The spellings of a name with its brackets escaped and not
# The database holds hierarchical names with escaped brackets
# (g_lane\[1\].u_lane/...), the timer writes them without.
proc name_variants {name} {
    set plain [string map {\\ ""} $name]
    return [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]]
}

# Find a net or a cell by the name that a report gives
proc find_net {block name} {
    foreach variant [name_variants $name] {
        set net [$block findNet $variant]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}
proc find_inst {block name} {
    foreach variant [name_variants $name] {
        set inst [$block findInst $variant]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return NULL
}

# Probe: the drivers of the nets over the slew limit on the extracted route
# Extraction rewrites the wires in the database that it reads (run rel-4), so
# this session saves nothing.
if {$mode eq "probe"} {
    read_libraries SS
    read_db $build_dir/12_route_raw.odb
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/12_route_fix_probe.spef
    read_spef $build_dir/12_route_fix_probe.spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_func.sdc
    with_output_to_variable text { report_check_types -max_slew -violators -max_count 100000 }
    set drivers {}
    set pins 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        incr pins
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            # A port's own slew
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
        }
    }
    set handle [open $probe_file w]
    dict for {cell net} $drivers {
        puts $handle [list $cell $net]
    }
    close $handle
    puts "Probe: $pins pins over the slew limit at SS, on the nets of [dict size $drivers] drivers"
    exit
}

# Route: the nets without wires, on the edit's guides
if {$mode eq "route"} {
    open_stage $edit_odb
    # The global route's own guides, with the edit's in place of them for
    # the nets that the edit's incremental global route routed. A net whose
    # wires were dropped but whose pins did not change is not routed
    # globally again, and had no guide at all from the edit alone: 76 of
    # run fix-3's 81 nets were left without wires, and the router reported
    # no marker. A second read_guides replaces the first (run fix-4), so the
    # two files are merged by net into one.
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
    set guides [guide_blocks $build_dir/11_global_route.guide]
    set edited [guide_blocks $edit_guide]
    dict for {name body} $edited {
        dict set guides $name $body
    }
    set merged $build_dir/12_route_fix_merged.guide
    set handle [open $merged w]
    dict for {name body} $guides {
        puts $handle "$name\n(\n$body\n)"
    }
    close $handle
    puts "Guides: [dict size $guides] nets, [dict size $edited] of them from the edit"
    read_guides $merged
    set block [ord::get_db_block]
    set unguided {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets without wires have no guide: [lrange $unguided 0 9]"
    }
    # Keep guides only on the nets without wires
    # With a guide on every net the router takes the whole design as new and
    # lays it over the routed wires (run rel-3).
    set guided 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getGuides]]} {
            incr guided
        }
    }
    puts "Routing $guided nets without wires; every other net keeps its wires"
    set_routing_layers -signal [join $route_layers -]
    detailed_route -droute_end_iter $route_rounds -output_drc $report_dir/route_drc.rpt -verbose 1
    lassign [marker_report $report_dir/route_drc.rpt] markers names
    puts "After the route fix: $markers markers"
    # The rerouted nets may need diodes, as after the detailed route
    set antenna_rounds 0
    while {$markers == 0 && [check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route -droute_end_iter $antenna_route_rounds -output_drc $report_dir/route_drc.rpt -verbose 1
        lassign [marker_report $report_dir/route_drc.rpt] markers names
        incr antenna_rounds
    }
    puts "Antenna repair took $antenna_rounds rounds"
    check_antennas -report_file $report_dir/antenna.rpt
    # Every signal net with two pins or more must have wires again
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "the route fix left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
    }
    save_stage 12_route.odb
    exit
}

# Main: probe, edit, route
exec env ROUTE_FIX_MODE=probe openroad -no_init -no_splash -threads $threads -exit flow/route_fix.tcl \
    -log $build_dir/logs/12_route_fix_probe.log >@ stdout 2>@ stderr
set slew_drivers {}
set handle [open $probe_file]
foreach line [split [string trim [read $handle]] "\n"] {
    if {$line ne ""} {
        lappend slew_drivers $line
    }
}
close $handle
lassign [marker_report $report_dir/route_drc.rpt] markers marker_nets marker_boxes
puts "The detailed route left $markers markers, on nets: $marker_nets"
puts "Nets over the slew limit at SS: [llength $slew_drivers]"
file copy -force $report_dir/route_drc.rpt $report_dir/route_drc_before_fix.rpt
if {$markers == 0 && ![llength $slew_drivers]} {
    puts "No marker and no slew miss; the route stays as it is"
    file copy -force $build_dir/12_route_raw.odb $build_dir/12_route.odb
    exit
}

open_stage 12_route_raw.odb
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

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

# Size up the drivers of the slew misses
set touched [dict create]
set resized {}
foreach entry $slew_drivers {
    lassign $entry cell_name net_name
    set inst [find_inst $block $cell_name]
    if {$inst eq "NULL"} {
        error "slew driver $cell_name is not in the database"
    }
    set net [find_net $block $net_name]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        puts "$net_name is a clock net, which this stage leaves to the tree; its slew miss stays"
        continue
    }
    set old [[$inst getMaster] getName]
    set new [next_size $old]
    if {$new eq ""} {
        puts "No larger size of $old for $cell_name; its slew miss stays"
        continue
    }
    if {![$inst swapMaster [$db findMaster $new]]} {
        error "cannot swap $cell_name from $old to $new"
    }
    puts "Sized $cell_name from $old to $new for net $net_name"
    lappend resized $inst
    # Every net of the cell is routed again, its clock net too: the larger
    # cell's pins stand elsewhere, so a wire kept to the old pin would leave
    # the new one open.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# Legalize the resized cells with every other cell locked
if {[llength $resized]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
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
}

# The signal nets that the markers name
# A supply net keeps its shapes, which the power grid stage drew; the signal
# net beside it is routed again around them.
foreach name $marker_nets {
    set net [find_net $block $name]
    if {$net eq "NULL"} {
        error "marker net $name is not in the database"
    }
    if {[$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
    }
}
if {$markers && ![dict size $touched]} {
    error "the $markers markers name supply nets only: $marker_nets"
}

# The signal nets of the cells around each marker
# A marker that the router's rounds did not clear sits where the routes are
# crowded: run close-2's route fix rerouted the marked net alone and left
# the same M3 clash with VSS, 50 nm away. Its neighbours' nets are routed
# again with it, so that the router can move them too.
set neighbours 0
if {$route_fix_window <= 0} {
    set marker_boxes {}
}
foreach box $marker_boxes {
    lassign $box x0 y0 x1 y1
    set margin $route_fix_window
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        if {[um [$bbox xMax]] < $x0 - $margin || [um [$bbox xMin]] > $x1 + $margin ||
            [um [$bbox yMax]] < $y0 - $margin || [um [$bbox yMin]] > $y1 + $margin} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] 1
                incr neighbours
            }
        }
    }
}
puts "Routing again $neighbours signal nets of the cells within $route_fix_window um of a marker"

# Drop the touched nets' wires and route them globally again
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Dropped the wires of [dict size $touched] nets: [dict keys $touched]"
global_route -end_incremental -congestion_report_file $report_dir/route_fix_congestion.rpt -allow_congestion
write_guides $edit_guide
save_stage $edit_odb

exec env ROUTE_FIX_MODE=route openroad -no_init -no_splash -threads $threads -exit flow/route_fix.tcl \
    -log $build_dir/logs/12_route_fix_route.log >@ stdout 2>@ stderr
