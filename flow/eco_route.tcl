# ECO detailed route

source flow/common.tcl
set build_dir $::env(ECO_BUILD)
set report_dir $build_dir/reports
open_stage 11_global_route.odb
# The base's guides, with the ECO's in place of them for the nets that the
# ECO's incremental global route routed. A net whose wires the ECO dropped
# but whose pins did not change gets no guide from the incremental route
# (the base's route fix, run fix-3: 76 nets), and a second read_guides
# replaces the first, so the files are merged by net into one. The base's
# route fix stage, where it rerouted, left its own merged guides.
set base_dir [file dirname $::env(ECO_BASE)]
if {![file exists $base_dir/11_global_route.guide]} {
    error "the base's global route guides $base_dir/11_global_route.guide are missing"
}
set guides [dict create]
foreach file [list $base_dir/11_global_route.guide $base_dir/12_route_fix.guide \
                  $base_dir/12_route_fix_merged.guide $build_dir/11_global_route.guide] {
    if {[file exists $file]} {
        set blocks [guide_blocks $file]
        dict for {name body} $blocks {
            dict set guides $name $body
        }
        puts "Guides: [dict size $blocks] nets from $file"
    }
}
# The ECO removes the nets of the gates that it sweeps, and the base's
# guides of those nets would stop read_guides (GRT-0234)
set block [ord::get_db_block]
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
puts "Left out the guides of $gone nets that the ECO removed"
read_guides $merged

# Keep guides only on the nets without wires
# With a guide on every net the router took the whole design as new and laid
# it over the base's wires (1,610,080 markers 30% into its first round, run
# rel-3). A net that keeps its wires keeps them as they are.
# Every net without wires needs a guide, or the router leaves it open
# without a marker (run fix-3 of the base's route fix: 76 nets)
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
set route_nets {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        $net clearGuides
    } elseif {[llength [$net getGuides]]} {
        lappend route_nets [$net getName]
    }
}
puts "Routing [llength $route_nets] nets without wires; every other net keeps its wires"

# Bound the router's rounds, from the command line if asked
set rounds [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $eco_route_rounds}]
set route_options [list -droute_end_iter $rounds]
set_routing_layers -signal [join $route_layers -]

# Drop the wires of the nets whose pins a router error names
# The router can stop with DRT-1231 on pins of nets that the ECO did not
# touch, whose old wires block the access points of a new neighbour. Their
# wires are destroyed and the route is run again. The Tcl error carries only
# the message number, so the pins are read from the router's own output,
# which route_once keeps in route_output: the stage's log file is written
# late, and run rel-6's ECO read no DRT-1231 line from it.
# The route then starts again from where the first began: the wires that
# the stopped route left on the ECO's nets are destroyed too, and the named
# nets and those get their guides back from the merged file. Without that,
# rel-6's ECO stayed at 10,093 markers for ten rounds (the stopped route's
# wires left under the second are the likely cause, not traced), and the
# named net, whose guide had been cleared with the others of routed nets,
# was left without wires.
set route_output ""
proc drop_named_nets {} {
    global route_output route_nets merged
    set block [ord::get_db_block]
    set dropped 0
    set lines {}
    foreach line [split $route_output "\n"] {
        if {[string match *DRT-1231* $line]} {
            lappend lines $line
        }
    }
    puts "DRT-1231 lines in the router's output: [llength $lines]"
    foreach word [regexp -all -inline {[^\s,;:()'"]+} [join $lines " "]] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin]} {
            set inst [$block findInst $inst_name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend route_nets [$net getName]
            incr dropped
        }
    }
    if {!$dropped} {
        return 0
    }
    set route_nets [lsort -unique $route_nets]
    set partial 0
    foreach name $route_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr partial
        }
    }
    read_guides $merged
    set guided 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            $net clearGuides
        } elseif {[llength [$net getGuides]]} {
            incr guided
        }
    }
    puts "Destroyed the stopped route's wires on $partial nets; routing $guided nets without wires again"
    foreach name $route_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![llength [$net getGuides]] && [$net getSigType] ni {POWER GROUND}} {
            error "net $name to be routed again has no guide"
        }
    }
    return $dropped
}

# Route the new and touched nets, keeping the base's wires
proc route_once {} {
    global report_dir route_options route_output
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options -output_drc $report_dir/eco_route_drc.rpt -verbose 1} message]
    set route_output [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
}

set attempts 0
while {[catch route_once message]} {
    if {![string match *DRT-1231* $message] || [incr attempts] > 3} {
        error "detailed route failed: $message"
    }
    set dropped [drop_named_nets]
    if {!$dropped} {
        error "detailed route failed with DRT-1231 on pins whose nets have no wires to drop: $message"
    }
    puts "Dropped the wires of $dropped nets after DRT-1231, routing again"
}

# Repair antennas on the rerouted nets and route again
# Rerouted long nets can break the antenna rules, so repair and routing are
# repeated up to three times until the check is clean.
for {set round 0} {$round < 3} {incr round} {
    set violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
    puts "Antenna round $round: $violations violating nets"
    if {$violations == 0} {
        break
    }
    repair_antennas
    route_once
}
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
set handle [open $report_dir/eco_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "After the ECO route: $markers markers"

# The route fix stage reads this route and writes 12_route.odb
save_stage 12_route_raw.odb
