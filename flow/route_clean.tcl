# Last router markers and capacitance misses, as ECOs of the routed database
#
# After an edit the route fix stage routes every net, and that route can
# end with a few markers that its last rounds no longer move (run rel-11:
# one M2 spacing marker between a coefficient store net and an SRAM, the
# same for the last nine of twenty rounds). The route fix also mends slew
# only: rel-11's sign-off found u_bank_write_crossbar/_5554_ (AOI21x1, the
# largest AOI21) driving 25.3 fF against its 23.04 fF limit, one load
# 91 um away. This stage, in sessions of its own:
#   probe    extracts the route and lists the drivers over their
#            capacitance limit at SS
#   edit     puts a repeater (repeater_buffer) halfway between each such
#            driver and its loads, legalizes it with every other cell
#            locked, routes every net again on the route's guides, the
#            edit's for the repeaters' nets, and gives that route's last
#            markers a marked nets' round; the result is kept only if it
#            ends with no marker, no antenna violation and no net without
#            wires
#   markers  else, or when the edit's route is not kept, drops the wires of
#            the signal nets that the route's markers name and routes them
#            again in grown guides, every other net keeping its wires; kept
#            only if it has fewer markers
# A route without markers and without capacitance misses is copied. It
# reads 12_route.odb and writes 12_route_clean.odb.
#
# The markers of 12_route.odb are in the route fix's report when the route
# fix edited the route after the detailed route, and else in the detailed
# route's own (ROUTE_FIX_RAW_DRC names it for the ECO revision).

source flow/common.tcl
set mode [expr {[info exists ::env(ROUTE_CLEAN_MODE)] ? $::env(ROUTE_CLEAN_MODE) : "main"}]
set raw_drc [expr {[info exists ::env(ROUTE_FIX_RAW_DRC)] ? $::env(ROUTE_FIX_RAW_DRC) : "$report_dir/route_drc.rpt"}]
set base_guide [expr {[info exists ::env(ROUTE_FIX_GUIDE)] ? $::env(ROUTE_FIX_GUIDE) : "$build_dir/11_global_route.guide"}]
set fix_drc $report_dir/route_fix_drc.rpt
set fix_guide $build_dir/12_route_fix_merged.guide
set cap_file $report_dir/route_clean_capacitance.txt
set repeater_buffer BUFx4f

proc marker_report {report} {
    if {![file exists $report]} {
        error "no marker report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type:} $text]
    set names {}
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        lappend names $name
    }
    return [list $markers [lsort -unique $names]]
}

proc find_net {block name} {
    set plain [string map {\\ ""} $name]
    foreach variant [lsort -unique [list $name $plain [string map {[ \\[ ] \\]} $plain]]] {
        set net [$block findNet $variant]
        if {$net ne "NULL"} {
            return $net
        }
    }
    return NULL
}

proc copy_stage {from to} {
    global build_dir
    file copy -force $build_dir/$from $build_dir/$to
    # file copy keeps the source's date, which make would read as stale
    file mtime $build_dir/$to [clock seconds]
}

# Route: drop the listed nets' wires and route them again on the guide
# file's guides, grown by ROUTE_CLEAN_GROW um, every other net keeping its
# wires; write the database and a line "markers antenna unrouted"
if {$mode eq "route"} {
    open_stage $::env(ROUTE_CLEAN_IN)
    set block [ord::get_db_block]
    set handle [open $::env(ROUTE_CLEAN_NETS)]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    set guides [guide_blocks $::env(ROUTE_CLEAN_GUIDES)]
    set grow [dbu $::env(ROUTE_CLEAN_GROW)]
    set die [$block getDieArea]
    set merged $build_dir/[file rootname $::env(ROUTE_CLEAN_OUT)].guide
    set handle [open $merged w]
    set route_nets {}
    foreach name $names {
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            error "net $name is not in the database"
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set name [$net getName]
        if {![dict exists $guides $name]} {
            error "net $name has no guide in $::env(ROUTE_CLEAN_GUIDES)"
        }
        set boxes {}
        foreach line [split [dict get $guides $name] "\n"] {
            if {[scan $line "%d %d %d %d %s" x0 y0 x1 y1 layer] != 5} {
                error "guide line of $name not read: $line"
            }
            lappend boxes "[expr {max($x0 - $grow, [$die xMin])}] [expr {max($y0 - $grow, [$die yMin])}]\
 [expr {min($x1 + $grow, [$die xMax])}] [expr {min($y1 + $grow, [$die yMax])}] $layer"
        }
        puts $handle "$name\n(\n[join $boxes "\n"]\n)"
        lappend route_nets $name
    }
    close $handle
    read_guides $merged
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        }
    }
    puts "Routing again [llength $route_nets] nets: $route_nets"
    set_routing_layers -signal [join $route_layers -]
    # The router can stop with DRT-1231 on a pin of a net that keeps its
    # wires: in run rel-11 the SE pin of g_lane[1].u_lane/store[350], far
    # from any edit, after both the route fix's and this stage's edit
    # sessions, and not in this stage's marker route, whose database had no
    # edit session; why was not found. The named pins' nets then lose their
    # wires too, in their guides from the same file, the stopped route's
    # wires on the nets being routed are dropped, and the route starts
    # again, three times at most. The Tcl error carries only the message
    # number, so the pins are read from the router's output.
    set attempts 0
    while 1 {
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter $route_rounds -output_drc $::env(ROUTE_CLEAN_DRC) -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {![string match *DRT-1231* "$message $output"] || [incr attempts] > 3} {
            error "detailed route failed: $message"
        }
        set named {}
        foreach line [split $output "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] &&
                [regexp {^(.+)/([^/]+)$} $pin -> inst_name mterm]} {
                set plain [string map {\\ ""} $inst_name]
                foreach variant [lsort -unique [list $inst_name $plain [string map {[ \\[ ] \\]} $plain]]] {
                    set inst [$block findInst $variant]
                    if {$inst ne "NULL"} {
                        break
                    }
                }
                if {$inst ne "NULL" && [$inst findITerm $mterm] ne "NULL" && [[$inst findITerm $mterm] getNet] ne "NULL"} {
                    lappend named [[[$inst findITerm $mterm] getNet] getName]
                }
            }
        }
        set named [lsort -unique $named]
        if {![llength $named]} {
            error "detailed route failed with DRT-1231 on pins whose nets were not found: $message"
        }
        set handle [open $merged a]
        foreach name $named {
            if {[lsearch -exact $route_nets $name] < 0} {
                if {![dict exists $guides $name]} {
                    error "net $name has no guide in $::env(ROUTE_CLEAN_GUIDES)"
                }
                puts $handle "$name\n(\n[dict get $guides $name]\n)"
                lappend route_nets $name
            }
        }
        close $handle
        foreach name $route_nets {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        read_guides $merged
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                $net clearGuides
            }
        }
        puts "DRT-1231 on the pins of [join $named {, }]; routing [llength $route_nets] nets again"
    }
    lassign [marker_report $::env(ROUTE_CLEAN_DRC)] markers unused
    set antenna [check_antennas]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    puts "After this route: $markers markers, $antenna antenna violations, $unrouted nets without wires"
    save_stage $::env(ROUTE_CLEAN_OUT)
    set handle [open $build_dir/[file rootname $::env(ROUTE_CLEAN_OUT)].result w]
    puts $handle "$markers $antenna $unrouted"
    close $handle
    exit
}

# Probe: the drivers over their capacitance limit on the extracted route at
# SS, a line each: driver, net. Extraction rewrites the wires of the
# database that it reads, so this session saves nothing.
if {$mode eq "probe"} {
    read_libraries SS
    read_db $build_dir/$::env(ROUTE_CLEAN_IN)
    source $platform_dir/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/12_route_clean_probe.spef
    read_spef $build_dir/12_route_clean_probe.spef
    set ::clock_tree_built 1
    read_constraints constraints/malabo_ftr_func.sdc
    with_output_to_variable text { report_check_types -max_capacitance -violators -max_count 100000 }
    set handle [open $cap_file w]
    set count 0
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name limit cap slack]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        puts $handle [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $net] $cap $limit]
        puts "Over its capacitance limit: $pin_name $cap fF against $limit"
        incr count
    }
    close $handle
    puts "Probe: $count drivers over their capacitance limit at SS"
    exit
}

proc run_session {mode args} {
    global build_dir threads
    exec env ROUTE_CLEAN_MODE=$mode {*}$args openroad -no_init -no_splash -threads $threads -exit \
        flow/route_clean.tcl -log $build_dir/logs/12_route_clean_$mode.log >@ stdout 2>@ stderr
}
proc route_result {odb} {
    global build_dir
    set handle [open $build_dir/[file rootname $odb].result]
    set result [string trim [read $handle]]
    close $handle
    return $result
}

# The marked nets of a route, routed again in their grown guides; writes
# out and returns 1 if that route has fewer markers and no other fault
proc marker_round {in report guides out} {
    global report_dir route_fix_guide_grow
    lassign [marker_report $report] markers marker_nets
    set handle [open $report_dir/route_clean_marker_nets.txt w]
    set count 0
    foreach name $marker_nets {
        if {$name ni {VDD VSS}} {
            puts $handle $name
            incr count
        }
    }
    close $handle
    if {!$count} {
        error "no signal net named by the $markers markers of $report"
    }
    run_session route ROUTE_CLEAN_IN=$in ROUTE_CLEAN_NETS=$report_dir/route_clean_marker_nets.txt \
        ROUTE_CLEAN_GUIDES=$guides ROUTE_CLEAN_GROW=$route_fix_guide_grow \
        ROUTE_CLEAN_OUT=$out ROUTE_CLEAN_DRC=$report_dir/[file rootname $out]_drc.rpt
    lassign [route_result $out] after antenna unrouted
    if {$after < $markers && $antenna == 0 && $unrouted == 0} {
        puts "Kept the marked nets' route: $markers markers before, $after after"
        return 1
    }
    puts "The marked nets' route left $after markers, $antenna antenna violations and $unrouted nets without wires against $markers markers before; the route stays as it was"
    return 0
}

# The markers of 12_route.odb: the route fix edited the route when its own
# report is newer than the detailed route's database
if {[file exists $fix_drc] && [file mtime $fix_drc] >= [file mtime $build_dir/12_route_raw.odb]} {
    set report $fix_drc
    set guide_file $fix_guide
} else {
    set report $raw_drc
    set guide_file $base_guide
}
lassign [marker_report $report] markers marker_nets
puts "12_route.odb has $markers markers ($report), on nets: $marker_nets"

# Markers alone, after the route as it is
proc markers_only {} {
    global markers report guide_file
    if {$markers == 0} {
        copy_stage 12_route.odb 12_route_clean.odb
        puts "No marker; wrote 12_route_clean.odb"
    } elseif {[marker_round 12_route.odb $report $guide_file 12_route_clean_route.odb]} {
        copy_stage 12_route_clean_route.odb 12_route_clean.odb
    } else {
        copy_stage 12_route.odb 12_route_clean.odb
    }
}

# Capacitance
run_session probe ROUTE_CLEAN_IN=12_route.odb
set handle [open $cap_file]
set misses [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $misses]} {
    puts "No capacitance miss"
    markers_only
    exit
}

open_stage 12_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental
set touched [dict create]
set repeaters {}
set index 0
foreach miss $misses {
    lassign $miss cell_name net_name cap limit
    set driver [$block findInst $cell_name]
    set net [find_net $block $net_name]
    if {$driver eq "NULL" || $net eq "NULL"} {
        error "capacitance miss $cell_name $net_name not in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
        puts "$net_name is a clock net, which this stage leaves to the tree; its capacitance miss stays"
        continue
    }
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            error "no location for a load of $net_name"
        }
        lappend loads $iterm
        incr sx $x
        incr sy $y
    }
    if {![llength $loads] || [llength [$net getBTerms]]} {
        puts "$net_name has no cell load or drives a port; its capacitance miss stays"
        continue
    }
    set box [$driver getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set lx [expr {$sx / [llength $loads]}]
    set ly [expr {$sy / [llength $loads]}]
    set flavour [lindex [drive_of [[$driver getMaster] getName]] 2]
    if {$flavour eq ""} {
        set flavour SL
    }
    set master [$db findMaster ${repeater_buffer}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
        error "no buffer ${repeater_buffer}_ASAP7_75t_$flavour"
    }
    incr index
    set buffer [odb::dbInst_create $block $master route_clean_repeater_$index]
    set new_net [odb::dbNet_create $block route_clean_repeater_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
    $buffer setPlacementStatus PLACED
    lappend repeaters $buffer
    dict set touched [$net getName] 1
    dict set touched [$new_net getName] 1
    puts [format "Repeater route_clean_repeater_%d (%s) for %s (%s fF against %s), halfway to its %d loads" \
              $index [$master getName] $net_name $cap $limit [llength $loads]]
}
if {![llength $repeaters]} {
    puts "No capacitance miss that this stage mends"
    markers_only
    exit
}

# Legalize the repeaters with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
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
foreach buffer $repeaters {
    lassign [$buffer getLocation] x y
    puts "[$buffer getName] at ([um $x], [um $y]) um"
}

# Guides of the changed nets from an incremental global route, the
# route's own for the others
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $report_dir/route_clean_congestion.rpt -allow_congestion
write_guides $build_dir/12_route_clean_edit_own.guide
save_stage 12_route_clean_edit.odb
set guides [guide_blocks $guide_file]
dict for {name body} [guide_blocks $build_dir/12_route_clean_edit_own.guide] {
    dict set guides $name $body
}
set handle [open $build_dir/12_route_clean_edit.guide w]
dict for {name body} $guides {
    puts $handle "$name\n(\n$body\n)"
}
close $handle

# Route every net again
# The route of the repeater's two nets and of the 13 nets that crossed it,
# every other net keeping its wires, stalled in run rel-11 at 270 markers
# for its last fifteen rounds, after a retry for DRT-1231 that added the
# scan enable net of a lane store flop; the route fix's route among kept
# wires had stalled the same way. So the repeaters' route is the route of
# every net, as the route fix's after its edit; its last markers then get
# a marked nets' round.
set handle [open $report_dir/route_clean_edit_nets.txt w]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        puts $handle [$net getName]
        incr count
    }
}
close $handle
puts "Routing every net again: $count nets"
run_session route ROUTE_CLEAN_IN=12_route_clean_edit.odb ROUTE_CLEAN_NETS=$report_dir/route_clean_edit_nets.txt \
    ROUTE_CLEAN_GUIDES=$build_dir/12_route_clean_edit.guide ROUTE_CLEAN_GROW=0 \
    ROUTE_CLEAN_OUT=12_route_clean_repeated.odb ROUTE_CLEAN_DRC=$report_dir/route_clean_repeated_drc.rpt
lassign [route_result 12_route_clean_repeated.odb] after antenna unrouted
if {$after > 0 && $antenna == 0 && $unrouted == 0} {
    if {[marker_round 12_route_clean_repeated.odb $report_dir/route_clean_repeated_drc.rpt \
             $build_dir/12_route_clean_edit.guide 12_route_clean_repeated_route.odb]} {
        copy_stage 12_route_clean_repeated_route.odb 12_route_clean_repeated.odb
        lassign [route_result 12_route_clean_repeated_route.odb] after antenna unrouted
    }
}
if {$after == 0 && $antenna == 0 && $unrouted == 0} {
    copy_stage 12_route_clean_repeated.odb 12_route_clean.odb
    puts "Kept the repeaters' route; wrote 12_route_clean.odb"
} else {
    puts "The repeaters' route left $after markers, $antenna antenna violations and $unrouted nets without wires; the route stays without them, its capacitance misses too"
    markers_only
}
