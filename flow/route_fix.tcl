# Last router markers and slew misses: an ECO of the detailed route

# The detailed route stage can end its bounded rounds with a few markers left,
# and later rounds over the whole die move them only slowly (run close-1:
# 8 markers after rounds 13 to 15, 5 after 16 to 18, 1 after 19 and 20). The route's wires can
# also leave nets over the slew limit whose drivers no flavour swap of the
# repair stage can bring under it (run close-1: one lane 0 net at 331 ps with
# an SL driver, after rel-5's 56 pins). This stage edits the route as the
# ECO does, in three sessions:
#   probe  extract the detailed route stage's route (12_route_raw.odb) and
#          list the nets near or over the slew limit at each sign-off
#          corner, one session a corner
#   edit   split the loads of each such net behind new buffers where it has
#          many loads or its driver no larger size, else size the driver up
#          one step; legalize the new and resized cells with every other
#          cell locked, drop the wires of their nets and of the signal nets
#          that the markers name, route those nets globally again
#   route  route every signal and clock net again on the global route's
#          guides, the edit's in place of them for the nets that it routed
#          globally again and the marked nets' grown
# A route without markers and without slew misses is copied as it is. The
# stage writes 12_route.odb.

source flow/common.tcl
set mode [expr {[info exists ::env(ROUTE_FIX_MODE)] ? $::env(ROUTE_FIX_MODE) : "main"}]
# The edit's files carry the round's name
set round fix
set probe_file $report_dir/route_fix_slew.txt
set edit_odb 12_route_${round}_edit.odb
set edit_guide $build_dir/12_route_${round}.guide
set marker_nets_file $report_dir/route_${round}_marker_nets.txt
set round_drc $report_dir/route_${round}_drc.rpt
# The detailed route's markers and the guides of its nets: the base's own
# stages by default; the ECO revision names its route's report and its
# merged guides, the base's with its own
set raw_drc [expr {[info exists ::env(ROUTE_FIX_RAW_DRC)] ? $::env(ROUTE_FIX_RAW_DRC) : "$report_dir/route_drc.rpt"}]
set route_guide [expr {[info exists ::env(ROUTE_FIX_GUIDE)] ? $::env(ROUTE_FIX_GUIDE) : "$build_dir/11_global_route.guide"}]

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

# Probe: the drivers of the nets near or over the slew limit on the
# extracted route, at one corner a session
# The first corner's session extracts the route and writes its SPEF, which
# the other corners read. Extraction rewrites the wires in the database that
# it reads (run rel-4), so these sessions save nothing. A net is listed when
# one of its pins comes within route_fix_slew_margin of its limit: sign-off
# extracts with its own via resistances, and run close-2's sign-off read a
# lane 0 net 331 ps at FF that the flow's SS probe had not listed.
if {$mode eq "probe"} {
    set corner $::env(ROUTE_FIX_CORNER)
    read_libraries $corner
    read_db $build_dir/12_route_raw.odb
    source $platform_dir/setRC.tcl
    if {![file exists $build_dir/12_route_fix_probe.spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $build_dir/12_route_fix_probe.spef
    }
    read_spef $build_dir/12_route_fix_probe.spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_func.sdc
    # The limit that binds, read from the check itself, then tightened by
    # the margin for this session's report
    with_output_to_variable text { report_check_types -max_slew }
    if {![regexp -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $text -> limit worst slack]} {
        error "no slew check line in:\n$text"
    }
    set probe_limit [expr {$limit * (1.0 - $route_fix_slew_margin / 100.0)}]
    puts "Slew at $corner: worst $worst against $limit; listing pins over $probe_limit"
    set_max_transition $probe_limit [current_design]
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
    set handle [open $probe_file.$corner w]
    dict for {cell net} $drivers {
        puts $handle [list $cell $net]
    }
    close $handle
    puts "Probe: $pins pins over $probe_limit at $corner, on the nets of [dict size $drivers] drivers"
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
    set guides [guide_blocks $route_guide]
    set edited [guide_blocks $edit_guide]
    dict for {name body} $edited {
        dict set guides $name $body
    }
    # The marked nets' guides grow by route_fix_guide_grow on every side,
    # so that the router may take them round the crowded spot: the marked
    # net alone, rerouted in its old guide, left run close-2's M3 short to
    # VSS where the net crosses a rail under the M9 VSS strap's via stacks.
    set handle [open $marker_nets_file]
    set grown_nets [split [string trim [read $handle]] "\n"]
    close $handle
    set grow [dbu $route_fix_guide_grow]
    set die [[ord::get_db_block] getDieArea]
    foreach name $grown_nets {
        if {$name eq ""} {
            continue
        }
        if {![dict exists $guides $name]} {
            error "marked net $name has no guide"
        }
        set boxes {}
        foreach line [split [dict get $guides $name] "\n"] {
            if {[scan $line "%d %d %d %d %s" x0 y0 x1 y1 layer] != 5} {
                error "guide line of $name not read: $line"
            }
            lappend boxes "[expr {max($x0 - $grow, [$die xMin])}] [expr {max($y0 - $grow, [$die yMin])}]\
 [expr {min($x1 + $grow, [$die xMax])}] [expr {min($y1 + $grow, [$die yMax])}] $layer"
        }
        dict set guides $name [join $boxes "\n"]
        puts "Grew the guide of marked net $name by $route_fix_guide_grow um"
    }
    set merged $build_dir/12_route_${round}_merged.guide
    set handle [open $merged w]
    dict for {name body} $guides {
        puts $handle "$name\n(\n$body\n)"
    }
    close $handle
    puts "Guides: [dict size $guides] nets, [dict size $edited] of them from the edit"
    # Route every net again, on these guides
    # A route of the dropped nets alone, every other net keeping its wires,
    # stalled in run rel-11 at 540 markers for its last twelve rounds, after
    # the edit split two nets for slew and dropped the wires of 44: most
    # markers lay between a routed net and a kept one, as in the ECO's
    # routes that stalled (runs eco-8 and rel-10). Its first attempt also
    # stopped with DRT-1231 on the SE pin of a lane store flop whose net kept
    # its wires. A route of every net is the detailed route stage's own,
    # which ended at 0 markers on every base since run rel-6.
    set block [ord::get_db_block]
    set dropped 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    read_guides $merged
    set unguided {}
    set route_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            if {[llength [$net getGuides]]} {
                incr route_nets
            } else {
                lappend unguided [$net getName]
            }
        }
    }
    if {[llength $unguided]} {
        error "[llength $unguided] nets have no guide: [lrange $unguided 0 9]"
    }
    puts "Dropped the wires of $dropped nets; routing $route_nets nets"
    set_routing_layers -signal [join $route_layers -]
    detailed_route -droute_end_iter $route_rounds -output_drc $round_drc -verbose 1
    lassign [marker_report $round_drc] markers names
    puts "After the route fix's $round round: $markers markers"
    # The rerouted nets may need diodes, as after the detailed route
    set antenna_rounds 0
    while {$markers == 0 && [check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route -droute_end_iter $antenna_route_rounds -output_drc $round_drc -verbose 1
        lassign [marker_report $round_drc] markers names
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
file delete -force $build_dir/12_route_fix_probe.spef
set slew_drivers {}
foreach corner $route_fix_corners {
    exec env ROUTE_FIX_MODE=probe ROUTE_FIX_CORNER=$corner openroad -no_init -no_splash -threads $threads -exit \
        flow/route_fix.tcl -log $build_dir/logs/12_route_fix_probe_$corner.log >@ stdout 2>@ stderr
    set handle [open $probe_file.$corner]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line ne "" && [lsearch -exact $slew_drivers $line] < 0} {
            lappend slew_drivers $line
        }
    }
    close $handle
}
set handle [open $probe_file w]
foreach line $slew_drivers {
    puts $handle $line
}
close $handle
lassign [marker_report $raw_drc] markers marker_nets marker_boxes
puts "The detailed route left $markers markers, on nets: $marker_nets"
puts "Nets within $route_fix_slew_margin% of the slew limit at $route_fix_corners: [llength $slew_drivers]"
if {$markers == 0 && ![llength $slew_drivers]} {
    puts "No marker and no slew miss; the route stays as it is"
    file copy -force $build_dir/12_route_raw.odb $build_dir/12_route.odb
    # file copy keeps the source's date to the second, which make then
    # reads as older than the route and builds again
    file mtime $build_dir/12_route.odb [clock seconds]
    exit
}

open_stage 12_route_raw.odb
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# Split a net's loads into groups of at most route_fix_split_loads, each
# behind a buffer of its own at the group's centre
# The groups come from halving the loads along the wider side of their
# spread until each is small enough. Run close-2's sign-off found two lane
# nets over the slew limit whose drivers, BUFx24 at SL, had no larger size:
# g_lane[0].u_lane/net7826 with 101 loads and g_lane[1].u_lane/net8872 with
# 88.
proc halve_loads {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach load $loads {
        lappend xs [lindex $load 1]
        lappend ys [lindex $load 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set key [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $key [lsort -index 3 $loads]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                [halve_loads [lrange $sorted $half end] $limit]]
}
set split_count 0
proc split_net {net driver_inst} {
    global route_fix_split_loads route_fix_split_buffer split_count
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $driver_inst} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "no location for load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend loads [list $iterm $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set flavour [lindex [drive_of [[$driver_inst getMaster] getName]] 2]
    if {$flavour eq ""} {
        set flavour SL
    }
    set master [[ord::get_db] findMaster ${route_fix_split_buffer}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no buffer ${route_fix_split_buffer}_ASAP7_75t_$flavour"
    }
    set groups [halve_loads $loads $route_fix_split_loads]
    set new_insts {}
    set new_nets {}
    foreach group $groups {
        incr split_count
        set inst_name route_fix_split_$split_count
        set net_name route_fix_split_net_$split_count
        if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
            error "$inst_name or $net_name is already in the database"
        }
        set buffer [odb::dbInst_create $block $master $inst_name]
        set out_net [odb::dbNet_create $block $net_name]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $out_net
            incr sum_x $x
            incr sum_y $y
        }
        set cx [expr {$sum_x / [llength $group]}]
        set cy [expr {$sum_y / [llength $group]}]
        $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $net
            } else {
                $iterm connect $out_net
            }
        }
        lappend new_insts $buffer
        lappend new_nets $net_name
    }
    puts "Split [$net getName]: [llength $loads] loads in [llength $groups] groups of [join [lmap g $groups {llength $g}] /], behind [$master getName]"
    return [list $new_insts $new_nets]
}

# Size up the drivers of the slew misses, or split their loads
# A net with more loads than route_fix_split_loads, or whose driver has no
# larger size, is split; any other driver is sized up one step.
set touched [dict create]
set resized {}
foreach entry $slew_drivers {
    lassign $entry cell_name net_name
    set inst [find_inst $block $cell_name]
    if {$inst eq "NULL"} {
        error "slew driver $cell_name is not in the database"
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
        error "slew net $net_name is not in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
        puts "$net_name is a clock net, which this stage leaves to the tree; its slew miss stays"
        continue
    }
    set old [[$inst getMaster] getName]
    set new [next_size $old]
    set load_count [expr {[llength [$net getITerms]] - 1}]
    if {$load_count > $route_fix_split_loads || ($new eq "" && $load_count >= 2)} {
        lassign [split_net $net $inst] new_insts new_nets
        lappend resized {*}$new_insts
        dict set touched [$net getName] 1
        foreach name $new_nets {
            dict set touched $name 1
        }
        continue
    }
    if {$new eq ""} {
        puts "No larger size of $old for $cell_name and one load; its slew miss stays"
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
    for {set i 1} {$i <= $split_count} {incr i} {
        set buffer [$block findInst route_fix_split_$i]
        lassign [$buffer getLocation] x y
        puts "route_fix_split_$i at ([um $x], [um $y]) um"
    }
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
set handle [open $marker_nets_file w]
foreach name $marker_nets {
    set net [find_net $block $name]
    if {[$net getSigType] eq "SIGNAL"} {
        puts $handle [$net getName]
    }
}
close $handle
if {$markers && ![dict size $touched]} {
    error "the $markers markers name supply nets only: $marker_nets"
}

# The nets whose wires cross the new and resized cells
# A net that keeps its wires keeps no guide in the route session, so the
# router cannot move it: run fix-5 left five M2 shorts where kept wires
# crossed the pins of new split buffers. Such nets are routed again.
set cell_boxes {}
set halo [dbu 0.05]
foreach inst $resized {
    set bbox [$inst getBBox]
    lappend cell_boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                            [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
}
set crossing 0
if {[llength $cell_boxes]} {
    foreach name [nets_with_wires_in $cell_boxes {M1 M2 M3}] {
        if {![dict exists $touched $name]} {
            dict set touched $name 1
            incr crossing
        }
    }
}
puts "Routing again $crossing nets whose wires cross the new or resized cells"

# The signal nets whose wires pass within route_fix_window of a marker
# A marker that the router's rounds did not clear sits where the routes are
# crowded, and the kept wires around it cannot move: run close-2's route
# fix rerouted the marked net alone and left the same M3 clash with VSS,
# 50 nm away, and so did fix-5 with its guide grown. The nets of the cells
# within 1 um of it brought in long nets from far away and left 23 markers
# (run fix-4). The nets whose wires pass beside the marker are routed again
# with it, in grown guides; the clock tree's nets keep their wires.
set neighbours {}
if {$route_fix_window > 0 && [llength $marker_boxes]} {
    set boxes {}
    set margin [dbu $route_fix_window]
    foreach box $marker_boxes {
        lassign $box x0 y0 x1 y1
        lappend boxes [list [expr {[dbu $x0] - $margin}] [expr {[dbu $y0] - $margin}] \
                           [expr {[dbu $x1] + $margin}] [expr {[dbu $y1] + $margin}]]
    }
    foreach name [nets_with_wires_in $boxes {M1 M2 M3 M4 M5 M6 M7}] {
        if {![dict exists $touched $name] && [[$block findNet $name] getSigType] ne "CLOCK"} {
            dict set touched $name 1
            lappend neighbours $name
        }
    }
}
set handle [open $marker_nets_file a]
foreach name $neighbours {
    puts $handle $name
}
close $handle
puts "Routing again [llength $neighbours] signal nets whose wires pass within $route_fix_window um of a marker"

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

