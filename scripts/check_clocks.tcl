# Clock skew and insertion delay check

source flow/common.tcl
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "  PASS  $name: $detail"
    } else {
        incr failed
        puts "  FAIL  $name: $detail"
    }
}

# Stop on anything that keeps the check from running
proc give_up {message} {
    global passed failed
    verdict setup 0 $message
    puts "check_clocks: $passed passed, $failed failed"
    exit 1
}

# Hold each tree to its limits (ps)
# The limits are derived in the floorplan document, section Clock tree budget.
# An SRAM may arrive up to sram_early before the register mean and at most
# sram_late after it.
set limits {
    core_clk {latency 300 skew 30 sram_early 30 sram_late 0}
    fabric_clk {latency 300 skew 30}
}
set sram_count 14
set port_patterns {
    core_clk {s_slope_* m_layer_*}
    fabric_clk {h*}
}

puts "Checking the clock trees of $odb at $corner"
if {$corner ni {SS FF}} {
    give_up "corner $corner is neither SS nor FF"
}
if {![file exists $odb]} {
    give_up "$odb does not exist"
}
if {$spef ne "" && ![file exists $spef]} {
    give_up "$spef does not exist"
}

# Read the design at one corner
# One corner a session, because with SS and FF both loaded a propagated
# latency can take its clock from one corner and its delays from the other.
read_libraries $corner
read_db $odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[catch {read_constraints constraints/malabo_ftr_func.sdc} message]} {
    give_up $message
}
set_propagated_clock [all_clocks]

# Annotate parasitics
if {$spef eq ""} {
    puts "Estimating parasitics from placement"
    estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
    give_up "reading $spef: $message"
} else {
    puts "Read $spef"
}

# Collect the drivers along every sink's clock path
proc clock_drivers {sinks} {
    set drivers {}
    set seen [dict create]
    set pending $sinks
    while {[llength $pending]} {
        set pending [lassign $pending pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach port [get_ports -quiet -of_objects $net] {
            lappend drivers [sta::get_port_pin $port]
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers $driver
            foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[get_property $input lib_pin_name] in {A CLK}} {
                    lappend pending $input
                }
            }
        }
    }
    return $drivers
}

# Check that every clock net carries parasitics
# An unannotated net times as a bare pin load, which can pass a tree that
# is far too slow.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
set listed 0
set counted 0
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^Found (\d+) } $line -> count]} {
        incr counted $count
    } elseif {[string match " *" $line]} {
        dict set unannotated [string map {\\ ""} [string trim $line]] 1
        incr listed
    }
}
if {$listed != $counted} {
    give_up "the parasitic annotation report lists $listed drivers but counts $counted"
}
set sinks [all_registers -edge_triggered -clock_pins]
set bare {}
set drivers [clock_drivers $sinks]
foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
        lappend bare [get_full_name $driver]
    }
}
verdict "clock parasitics" [expr {[llength $drivers] && ![llength $bare]}] [expr {[llength $bare] ? \
    "[llength $bare] of [llength $drivers] clock nets without parasitics, first driven by [lindex $bare 0]" : \
    "[llength $drivers] clock nets annotated"}]

# Take late arrivals at SS, where setup binds, and early ones at FF
set side [expr {$corner eq "SS" ? "max" : "min"}]
puts "Rising clock arrivals, [expr {$side eq "max" ? "late" : "early"}], in ps"

# Read one pin's arrival of a clock, or nothing
proc arrival {pin clock} {
    global side
    set names [lmap arriving [get_property $pin clocks] { get_property $arriving name }]
    if {$clock ni $names} {
        return ""
    }
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || [catch {expr {$time >= 0 && $time < 1e5}} sane] || !$sane} {
        return ""
    }
    return $time
}

# Sort the clock pins by clock into registers and SRAMs
set registers [dict create]
set srams [dict create]
set unclocked {}
foreach pin $sinks {
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "srams" : "registers"}]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        lappend unclocked [get_full_name $pin]
    }
    foreach arriving $clocks {
        dict lappend $kind [get_property $arriving name] $pin
    }
}
verdict "clock pins" [expr {![llength $unclocked]}] [expr {[llength $unclocked] ? \
    "[llength $unclocked] without a clock, first [lindex $unclocked 0]" : "every register and SRAM clock pin has a clock"}]

# Find the registers behind one interface's ports
# A flop counts when its D pin is reached from an input, or its output
# reaches an output, through any combinational logic, as sign-off counts
# the registers on port paths; macros, clock gates and latches end the
# search without counting.
proc port_registers {patterns} {
    set found [dict create]
    set seen [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched || [$bterm getNet] eq "NULL"} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen $input,[$net getId]]} {
                continue
            }
            dict set seen $input,[$net getId] 1
            foreach iterm [$net getITerms] {
                if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFF)} $master]} {
                    if {!$input || [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] 1
                    }
                } elseif {![[$inst getMaster] isBlock] && ![regexp {^(ICG|DHL|DLL)} $master]} {
                    foreach next [$inst getITerms] {
                        if {($input ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                            lappend pending [$next getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

# Give the minimum, mean and maximum
proc summary {times} {
    set sorted [lsort -real $times]
    return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

foreach clock [dict keys $limits] {
    puts "Clock $clock"
    set limit [dict get $limits $clock]
    if {![llength [get_clocks -quiet $clock]]} {
        verdict "$clock defined" 0 "the functional constraints define no $clock"
        continue
    }

    # Measure the registers
    set pins [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
    set times {}
    set by_instance [dict create]
    set unread {}
    foreach pin $pins {
        set time [arrival $pin $clock]
        if {$time eq ""} {
            lappend unread [get_full_name $pin]
            continue
        }
        lappend times $time
        dict set by_instance [[sta::sta_to_db_inst [$pin instance]] getName] $time
    }
    verdict "$clock registers" [expr {[llength $times] && ![llength $unread]}] [expr {[llength $unread] ? \
        "[llength $unread] of [llength $pins] arrivals unread, first [lindex $unread 0]" : "[llength $times] clock pins"}]
    if {![llength $times]} {
        continue
    }
    lassign [summary $times] earliest mean latest
    puts [format "  registers: min %.1f, mean %.1f, max %.1f" $earliest $mean $latest]

    # Measure the SRAMs
    set sram_pins [expr {[dict exists $srams $clock] ? [dict get $srams $clock] : {}}]
    set sram_times {}
    set sram_offsets {}
    foreach pin $sram_pins {
        set time [arrival $pin $clock]
        if {$time ne ""} {
            lappend sram_times $time
            lappend sram_offsets [list [get_full_name [$pin instance]] [expr {$time - $mean}]]
        }
    }
    if {[llength $sram_times]} {
        lassign [summary $sram_times] sram_earliest sram_mean sram_latest
        puts [format "  SRAMs: min %.1f, mean %.1f, max %.1f" $sram_earliest $sram_mean $sram_latest]
    } else {
        set sram_latest 0.0
    }

    # Judge insertion delay and skew
    set last [expr {max($latest, $sram_latest)}]
    verdict "$clock latency" [expr {$last <= [dict get $limit latency]}] \
        [format "latest sink %.1f (at most %d)" $last [dict get $limit latency]]
    set skew [expr {$latest - $earliest}]
    verdict "$clock skew" [expr {$skew <= [dict get $limit skew]}] \
        [format "%.1f among the registers (at most %d)" $skew [dict get $limit skew]]

    # Judge each SRAM against the register mean
    if {![dict exists $limit sram_early]} {
        verdict "$clock SRAMs" [expr {![llength $sram_pins]}] "[llength $sram_pins] SRAM clock pins (none expected)"
    } else {
        set early [dict get $limit sram_early]
        set late [dict get $limit sram_late]
        verdict "$clock SRAMs" [expr {[llength $sram_pins] == $sram_count && [llength $sram_times] == $sram_count}] \
            "[llength $sram_times] SRAM clock pins with an arrival, of [llength $sram_pins] (expected $sram_count)"
        foreach entry [lsort -index 0 -dictionary $sram_offsets] {
            lassign $entry name offset
            verdict "$clock SRAM $name" [expr {$offset >= -$early && $offset <= $late}] \
                [format "%.1f %s the register mean (from %d before to %d after)" [expr {abs($offset)}] \
                    [expr {$offset < 0 ? "before" : "after"}] $early $late]
        }
    }

    # Report the port registers
    # Only their clock is judged here, because the sign-off's clocks check
    # holds their arrival to the register mean.
    set offsets {}
    set named {}
    set missing 0
    foreach inst [port_registers [dict get $port_patterns $clock]] {
        if {[dict exists $by_instance $inst]} {
            lappend offsets [expr {[dict get $by_instance $inst] - $mean}]
            lappend named [list [lindex $offsets end] $inst]
        } else {
            incr missing
        }
    }
    if {[llength $offsets]} {
        set sorted [lsort -real $offsets]
        set named [lsort -real -index 0 $named]
        puts [format "  port registers: %d, %+.1f to %+.1f from the register mean" [llength $offsets] [lindex $sorted 0] [lindex $sorted end]]
        puts [format "  earliest port register %s, latest %s" [lindex $named 0 1] [lindex $named end 1]]
    }
    verdict "$clock port registers" [expr {[llength $offsets] && !$missing}] \
        "[llength $offsets] on $clock, [expr {$missing ? "$missing on another clock or none" : "none elsewhere"}]"
}

puts "check_clocks: $passed passed, $failed failed at $corner"
if {$failed} {
    exit 1
}
