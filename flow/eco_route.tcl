# ECO detailed route

# Every signal net of the revision is routed again, on the guides of the
# ECO stage's global route of the whole revision and with the base's router
# settings. The clock nets keep the base's wires, except the leaves that new
# flops join (clock_leaves.txt from the ECO stage), which are routed again
# with their new sinks. Cells, macros and the power grid stay as the ECO
# stage left them.
#
# A route of the new and changed nets alone, every other net keeping its
# wires, converged on one of the two netlists that synthesis gives (runs
# eco-10 and rel-9: 5 and 3 markers) and stalled on the other three times:
# 10,092 markers (run eco-8), 6,027 with the incremental global route's
# guides and 6,601 with guides from a global route of the whole revision
# (run rel-10), nearly all between a routed net and a kept one. A route of
# every signal net on that whole-revision global route is the base's own
# detailed route, which ended at 0 markers on both netlists, and the clock
# wires that it is laid around are the ones that the base's route was
# laid with.

source flow/common.tcl
set build_dir $::env(ECO_BUILD)
set report_dir $build_dir/reports
open_stage 11_global_route.odb
set block [ord::get_db_block]

# The guides of every net, from the global route of the whole revision
# that the ECO stage ran after saving its database
set context_guide $build_dir/11_eco_context.guide
if {![file exists $context_guide]} {
    error "the ECO stage's whole-revision guides $context_guide are missing"
}
set guides [guide_blocks $context_guide]
puts "Guides: [dict size $guides] nets from $context_guide"

# The route fix stage reads the same guides, by this name
set merged $build_dir/12_route_merged.guide
set handle [open $merged w]
set gone 0
dict for {name body} $guides {
    if {[$block findNet $name] eq "NULL"} {
        incr gone
        continue
    }
    puts $handle "$name\n(\n$body\n)"
}
close $handle
if {$gone} {
    error "$gone nets of $context_guide are not in the database"
}

# Read the joined clock leaves
set handle [open $build_dir/clock_leaves.txt]
set clock_leaves [split [string trim [read $handle]] "\n"]
close $handle

# Drop the wires of every signal net and joined leaf
set dropped 0
set kept {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_leaves [$net getName]] < 0} {
        if {[$net getWire] eq "NULL"} {
            error "the clock net [$net getName] has no wires to keep"
        }
        lappend kept $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "Dropped the wires of $dropped nets; [llength $kept] clock nets keep theirs"

# Clear the kept nets' guides, so that the router leaves their wires
read_guides $merged
foreach net $kept {
    $net clearGuides
}

# Every net with two pins or more needs a guide, or the router leaves it
# open without a marker (run fix-3 of the base's route fix: 76 nets)
set route_nets 0
set unguided {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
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
set report [open $report_dir/eco.txt a]
puts $report "eco_route_nets $route_nets (every signal net and joined clock leaf, wires dropped on $dropped; [llength $kept] clock nets keep the base's wires)"
close $report
puts "Routing $route_nets nets"

# Bound the router's rounds, from the command line if asked
set rounds [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $eco_route_rounds}]
set route_options [list -droute_end_iter $rounds]
set_routing_layers -signal [join $route_layers -]

proc route_markers {report} {
    if {![file exists $report]} {
        error "the router wrote no marker report $report"
    }
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $markers
}

file delete -force $report_dir/eco_route_drc.rpt
detailed_route {*}$route_options -output_drc $report_dir/eco_route_drc.rpt -verbose 1
set markers [route_markers $report_dir/eco_route_drc.rpt]
puts "The ECO route left $markers markers after round $rounds"

# Repair antennas and route again, a few rounds at most, as the base does:
# diodes only on a route without markers
set antenna_rounds 0
while {$markers == 0 && [check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -droute_end_iter $antenna_route_rounds -output_drc $report_dir/eco_route_drc.rpt -verbose 1
    set markers [route_markers $report_dir/eco_route_drc.rpt]
    incr antenna_rounds
}
puts "Antenna repair took $antenna_rounds rounds"
set violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
puts "Antenna check after the ECO route: $violations violating nets"

# Every signal net with two pins or more must have wires again
set unrouted {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "the ECO route left [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
}
puts "After the ECO route: $markers markers"

# The route fix stage reads this route and writes 12_route.odb
save_stage 12_route_raw.odb
