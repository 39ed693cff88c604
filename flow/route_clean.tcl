# Last router markers: the marked nets routed again, every other net kept
#
# After an edit the route fix stage routes every net, and that route can
# end with a few markers that its last rounds no longer move (run rel-11:
# one M2 spacing marker between a coefficient store net and an SRAM, the
# same for the last nine of twenty rounds). This stage drops the wires of
# the signal nets that the markers name, routes those nets again in their
# guides grown by route_fix_guide_grow, every other net keeping its wires,
# and keeps that route only if it has fewer markers; else the route stays
# as it was. A route without markers is copied. It reads 12_route.odb and
# writes 12_route_clean.odb.
#
# The markers of 12_route.odb are in the route fix's report when the route
# fix edited the route after the detailed route, and else in the detailed
# route's own (ROUTE_FIX_RAW_DRC names it for the ECO revision).

source flow/common.tcl
set raw_drc [expr {[info exists ::env(ROUTE_FIX_RAW_DRC)] ? $::env(ROUTE_FIX_RAW_DRC) : "$report_dir/route_drc.rpt"}]
set fix_drc $report_dir/route_fix_drc.rpt
set fix_guide $build_dir/12_route_fix_merged.guide
set clean_drc $report_dir/route_clean_drc.rpt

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

# The route fix edited the route when its own report is newer than the
# detailed route's database
if {[file exists $fix_drc] && [file mtime $fix_drc] >= [file mtime $build_dir/12_route_raw.odb]} {
    set report $fix_drc
} else {
    set report $raw_drc
}
lassign [marker_report $report] markers marker_nets
puts "12_route.odb has $markers markers ($report), on nets: $marker_nets"
if {$markers == 0} {
    file copy -force $build_dir/12_route.odb $build_dir/12_route_clean.odb
    file mtime $build_dir/12_route_clean.odb [clock seconds]
    puts "No marker; the route stays as it is"
    exit
}
if {$report ne $fix_drc || ![file exists $fix_guide]} {
    error "markers in $report without the route fix's guides $fix_guide"
}

open_stage 12_route.odb
set block [ord::get_db_block]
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

# Drop the marked signal nets' wires
set route_nets {}
foreach name $marker_nets {
    set net [find_net $block $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets [$net getName]
}
if {![llength $route_nets]} {
    error "no signal net named by the $markers markers of $report"
}

# Their guides, grown on every side
set guides [guide_blocks $fix_guide]
set grow [dbu $route_fix_guide_grow]
set die [$block getDieArea]
set merged $build_dir/12_route_clean.guide
set handle [open $merged w]
foreach name $route_nets {
    if {![dict exists $guides $name]} {
        error "marked net $name has no guide in $fix_guide"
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
detailed_route -droute_end_iter $route_rounds -output_drc $clean_drc -verbose 1
lassign [marker_report $clean_drc] after after_nets
set antenna [check_antennas]
puts "After the clean route: $after markers, $antenna antenna violations"

# Every signal net with two pins or more must have wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr unrouted
    }
}
if {$after < $markers && $antenna == 0 && $unrouted == 0} {
    save_stage 12_route_clean.odb
    puts "Kept the clean route: $markers markers before, $after after"
} else {
    file copy -force $build_dir/12_route.odb $build_dir/12_route_clean.odb
    file mtime $build_dir/12_route_clean.odb [clock seconds]
    puts "The clean route left $after markers, $antenna antenna violations and $unrouted nets without wires against $markers markers before; the route stays as it was"
}
