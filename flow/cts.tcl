# Clock tree

source flow/common.tcl

# Build the tree, then repair in a session of its own
# The tree's trial edits leave the resizer holding a pin of a cell that is
# gone, and repair_design then stops (ORD-2018). On the saved tree, a new
# session repairs cleanly, so the stage runs this script twice.
set part [expr {[info exists ::env(CTS_PART)] ? $::env(CTS_PART) : "tree"}]

# The port registers' report counts those further than this from the
# register mean at SS on the placement estimate (ps)
set port_tolerance 15.0
if {$part eq "tree"} {
    set stage_start [clock seconds]
    read_corner_libraries
    read_db $build_dir/9_scan.odb
    read_constraints constraints/malabo_ftr_func.sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
    set block [ord::get_db_block]

    # Take the SRAM clock pins off the tree
    # The tree builder would give the macros a tree of their own, clocked well ahead
    # of the registers, so they are hung on the register tree once it is built.
    set sram_clocks {}
    foreach master $macro_masters {
        foreach sram [macros_of $master] {
            set pin [$sram findITerm clk]
            lappend sram_clocks [list $pin [[$pin getNet] getName]]
            $pin disconnect
        }
    }
    puts "Took [llength $sram_clocks] SRAM clock pins off the tree"

    # Place each clock gate at the centre of its registers
    # The placer leaves a gate beside its enable logic, up to 70 um from the
    # registers that it clocks, and the whole gated branch then starts there.
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    foreach gate $gates {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set box [[$iterm getInst] getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        set master [$gate getMaster]
        lassign [$gate getLocation] old_x old_y
        set x [expr {$sum_x / $count - [$master getWidth] / 2}]
        set y [expr {$sum_y / $count - [$master getHeight] / 2}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "%s moved %.1f um to the centre of its %d registers" [$gate getName] \
            [um [expr {abs($x - $old_x) + abs($y - $old_y)}]] $count]
    }
    detailed_placement

    # Estimate clock wires on M5
    # The platform's clock estimate is 51 ohm/um, well above the M5 that the tree uses.
    set_wire_rc -clock -layer $clock_wire_layer

    # Build one tree per clock from its port
    # The builder's own latency balancing is turned off, because it put three
    # delay buffers at the top of the ungated branch and still left it 41 ps
    # late. The gates are hung at their depth in the tree below instead.
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        -no_insertion_delay -repair_clock_nets
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    # Collect the register clock pins below a net, through buffers
    proc register_pins_below {net} {
        set found {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend found $iterm
                }
            }
        }
        return $found
    }

    # Read the late rising arrival of a pin, which is that of SS
    proc late_arrival {iterm} {
        set pin [sta::find_pin [$iterm getName /]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for [$iterm getName /]"
        }
        return [get_property $pin arrival_max_rise]
    }

    proc mean_arrival {iterms} {
        set sum 0.0
        foreach iterm $iterms {
            set sum [expr {$sum + [late_arrival $iterm]}]
        }
        return [expr {$sum / [llength $iterms]}]
    }

    # Report the spread of the core clock's registers by branch
    proc report_branches {title gates} {
        set branches [dict create ungated [register_pins_below [[[ord::get_db_block] findBTerm core_clk] getNet]]]
        foreach gate $gates {
            dict set branches [$gate getName] [register_pins_below [[$gate findITerm GCLK] getNet]]
        }
        set all {}
        puts "$title (SS, late, ps)"
        dict for {name pins} $branches {
            set times [lsort -real [lmap iterm $pins { late_arrival $iterm }]]
            lappend all {*}$times
            puts [format "  %-55s %5d pins  min %6.1f  mean %6.1f  max %6.1f" $name [llength $times] \
                [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
        }
        set all [lsort -real $all]
        puts [format "  all registers: min %.1f  mean %.1f  max %.1f  skew %.1f" [lindex $all 0] \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
    }
    report_branches "Core clock after the tree builder" $gates

    # The core clock's port registers' clock pins
    # A register counts when its D pin is reached from a budgeted input, or
    # its output reaches a budgeted output, through any combinational logic
    # (814 registers in the repaired RTL, the count that sign-off gives).
    # Macros, clock gates and latches end the search without counting.
    proc core_port_registers {} {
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
        if {![dict size $found]} {
            error "no port register found on the core clock"
        }
        return [dict values $found]
    }

    # Report the port registers' spread about a target, the register mean
    proc report_port_registers {title iterms target} {
        global port_tolerance
        set offsets [lsort -real [lmap iterm $iterms { expr {[late_arrival $iterm] - $target} }]]
        set outside 0
        foreach offset $offsets {
            if {abs($offset) > $port_tolerance} {
                incr outside
            }
        }
        puts [format "%s (SS, late): %d registers, %+.1f to %+.1f ps from the mean %.1f ps, %d beyond %.1f ps" \
            $title [llength $offsets] [lindex $offsets 0] [lindex $offsets end] $target $outside $port_tolerance]
    }

    # Put a clock buffer between a tree net and a clock pin
    proc insert_clock_buffer {pin net master name x y} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clkbuf_$name"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set own_net [odb::dbNet_create $block "clknet_$name"]
        $own_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $own_net
        $pin disconnect
        $pin connect $own_net
        est::estimate_parasitic_net [sta::find_net [$own_net getName]]
        return $buffer
    }

    # Resize a clock buffer and estimate its nets again
    # A swapped cell leaves its nets without parasitics, and they then time as
    # bare pin loads, which made every register seem 45 ps early.
    proc resize_clock_buffer {buffer master} {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        foreach pin {A Y} {
            est::estimate_parasitic_net [sta::find_net [[[$buffer findITerm $pin] getNet] getName]]
        }
    }

    # Move a clock buffer onto another net and size it
    proc move_clock_buffer {buffer net master x y} {
        set input [$buffer findITerm A]
        set old_net [$input getNet]
        $buffer setLocation $x $y
        $input disconnect
        $input connect $net
        resize_clock_buffer $buffer $master
        est::estimate_parasitic_net [sta::find_net [$old_net getName]]
    }

    # Hang a clock pin on a tree net where it reaches its target arrival
    # The nets nearest in arrival within reach are tried in turn, directly or
    # through each buffer given, and the one whose arrival at the pin is nearest
    # the target is kept. A buffer stands beside the pin, or with at_tap at the
    # nearest point of the net, so that the net carries no long branch of its
    # own. One buffer is moved and resized through the trials.
    proc hang_clock_pin {pin target candidates {buffers {}} {excluded {}} {reach 60} {at_tap 0} {trials 1} {lead 0.0}} {
        set box [[$pin getInst] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set ranked {}
        foreach entry $candidates {
            lassign $entry net arrival x_min y_min x_max y_max
            if {$net in $excluded} {
                continue
            }
            set x [expr {min(max($pin_x, $x_min), $x_max)}]
            set y [expr {min(max($pin_y, $y_min), $y_max)}]
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$distance <= [dbu $reach]} {
                if {!$at_tap} {
                    set x $pin_x
                    set y $pin_y
                }
                lappend ranked [list [expr {abs($arrival + $lead - $target)}] $net $distance $x $y]
            }
        }
        set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials ? 2 : 0}]]
        if {![llength $ranked]} {
            if {[$pin getNet] eq "NULL"} {
                error "no tree net within $reach um of [[$pin getInst] getName]"
            }
            puts "  [[$pin getInst] getName] left on [[$pin getNet] getName], no other net within $reach um"
            return
        }
        set old_net [$pin getNet]
        if {[llength $buffers]} {
            lassign [lindex $ranked 0] -> net distance x y
            set buffer [insert_clock_buffer $pin $net [lindex $buffers 0] hung_[incr ::hung_buffers] $x $y]
        }
        set best {}
        foreach entry $ranked {
            lassign $entry -> net distance x y
            foreach master [expr {[llength $buffers] ? $buffers : {none}}] {
                if {$master eq "none"} {
                    $pin disconnect
                    $pin connect $net
                } else {
                    move_clock_buffer $buffer $net $master $x $y
                }
                if {!$trials} {
                    set best [list [lindex $entry 0] $net $master $distance $x $y]
                    break
                }
                est::estimate_parasitic_net [sta::find_net [$net getName]]
                set error [expr {[late_arrival $pin] - $target}]
                if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                    set best [list $error $net $master $distance $x $y]
                }
            }
        }
        lassign $best error net master distance x y
        if {$master eq "none"} {
            $pin disconnect
            $pin connect $net
        } else {
            move_clock_buffer $buffer $net $master $x $y
        }
        est::estimate_parasitic_net [sta::find_net [$net getName]]
        if {$old_net ne "NULL" && $old_net ne $net} {
            est::estimate_parasitic_net [sta::find_net [$old_net getName]]
        }
        puts [format "  %s on %s%s, %.1f um away, %s%.1f ps from its target" [[$pin getInst] getName] [$net getName] \
            [expr {$master eq "none" ? "" : " through $master"}] [um $distance] [expr {$trials ? "" : "driver "}] $error]
    }

    # List tree nets with their driver's arrival and the box of their pins
    proc tap_candidates {nets} {
        set candidates {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set x_min 1e12
            set y_min 1e12
            set x_max -1e12
            set y_max -1e12
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                set x_min [expr {min($x_min, [$box xMin])}]
                set y_min [expr {min($y_min, [$box yMin])}]
                set x_max [expr {max($x_max, [$box xMax])}]
                set y_max [expr {max($y_max, [$box yMax])}]
            }
            lappend candidates [list $net [late_arrival $driver] $x_min $y_min $x_max $y_max]
        }
        return $candidates
    }

    # Drive the core clock's root from a buffer at its pin
    # The port is timed with a BUFx2 driver, which took 120 ps to reach the root
    # buffer that the tree builder put in the middle of the die.
    set port_net [[$block findBTerm core_clk] getNet]
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_port_core_clk]
    $port_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMin]
    $port_buffer setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block clknet_port_core_clk]
    $trunk setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $trunk
    }
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $trunk
    estimate_parasitics -placement
    report_branches "Core clock with the root driven at its pin" $gates

    # Collect the nets of a tree below a net, through buffers
    proc tree_nets {net} {
        set found {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend found $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend pending $output
                    }
                }
            }
        }
        return $found
    }

    # List the buffers among a tree's nets that drive only registers
    proc leaf_buffers {nets} {
        set found {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set registers 0
            set others 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
                    incr registers
                } elseif {![string match clkload* [$inst getName]]} {
                    incr others
                }
            }
            if {$registers && !$others} {
                lappend found [$driver getInst]
            }
        }
        return $found
    }

    # Collect the core clock's register pins
    proc all_core_registers {} {
        global gates trunk
        set pins [register_pins_below $trunk]
        foreach gate $gates {
            lappend pins {*}[register_pins_below [[$gate findITerm GCLK] getNet]]
        }
        return $pins
    }

    # Hang each gate as early as it can be
    # Each gate gets a buffer at the net that feeds it, because gates wired
    # straight to the trunk added 800 um to it and made every register 115 ps
    # later. The gated branches hold six registers in seven and are the deepest,
    # so they set the level to which the rest of the tree is balanced.
    set ::hung_buffers 0
    set candidates [tap_candidates [tree_nets $trunk]]
    puts "Hanging the gates at their earliest"
    foreach gate $gates {
        hang_clock_pin [$gate findITerm CLK] 0.0 $candidates [list $gate_buffer] {} $gate_reach 1 1 $gate_buffer_delay
    }
    estimate_parasitics -placement
    report_branches "Core clock with the gates at their earliest" $gates

    # Size each gate's buffer to bring its branch to the register mean
    # Each choice moves the mean a little, so the sizes are chosen twice.
    for {set pass 1} {$pass <= 2} {incr pass} {
        set target [mean_arrival [all_core_registers]]
        puts [format "Sizing the gate buffers for %.1f ps, pass %d" $target $pass]
        foreach gate $gates {
            set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
            set pins [register_pins_below [[$gate findITerm GCLK] getNet]]
            set best {}
            foreach master $gate_sizes {
                resize_clock_buffer $buffer $master
                set error [expr {[mean_arrival $pins] - $target}]
                if {![llength $best] || abs($error) < abs([lindex $best 0])} {
                    set best [list $error $master]
                }
            }
            resize_clock_buffer $buffer [lindex $best 1]
            puts [format "  %s through %s, %+.1f ps from the mean" [$gate getName] [lindex $best 1] [lindex $best 0]]
        }
    }
    report_branches "Core clock with the gate buffers sized" $gates
    set target [mean_arrival [all_core_registers]]

    # Move registers off the branch nets onto the nearest leaf
    # The tree builder hangs a lone register on a branch net now and then, which
    # puts it a whole level ahead of the others. Every branch is measured before
    # any register moves, because each move retimes the design.
    set tops [concat [list $trunk] [lmap gate $gates { [$gate findITerm GCLK] getNet }]]
    set moves {}
    foreach top $tops {
        set nets [tree_nets $top]
        set leaf_nets [lmap leaf [leaf_buffers $nets] { [$leaf findITerm Y] getNet }]
        set leaf_candidates [tap_candidates $leaf_nets]
        foreach net $nets {
            if {$net ni $leaf_nets} {
                foreach iterm [$net getITerms] {
                    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                        lappend moves [list $iterm $leaf_candidates]
                    }
                }
            }
        }
    }
    foreach move $moves {
        lassign $move iterm leaf_candidates
        hang_clock_pin $iterm $target $leaf_candidates {} {} $register_reach 0 0
    }
    estimate_parasitics -placement

    estimate_parasitics -placement

    # Size each early or late leaf one step at a time
    # A leaf buffer's size moves its registers by a few ps, which is finer than
    # a level of the tree. The smallest size is BUFx6f, because the leaves were
    # clustered for BUFx8.
    set ladder {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    for {set round 1} {$round <= $leaf_rounds} {incr round} {
        set target [mean_arrival [all_core_registers]]
        set steps {}
        foreach top $tops {
            foreach leaf [leaf_buffers [tree_nets $top]] {
                set late [expr {[mean_arrival [register_pins_below [[$leaf findITerm Y] getNet]]] - $target}]
                set rung [lsearch -exact $ladder [[$leaf getMaster] getName]]
                if {$rung < 0 || abs($late) <= $leaf_tolerance} {
                    continue
                }
                set next [expr {$late > 0 ? min($rung + 1, [llength $ladder] - 1) : max($rung - 1, 0)}]
                if {$next != $rung} {
                    lappend steps [list $leaf [lindex $ladder $next]]
                }
            }
        }
        foreach step $steps {
            resize_clock_buffer {*}$step
        }
        puts [format "Leaf sizing round %d for %.1f ps: %d leaves resized" $round $target [llength $steps]]
    }
    estimate_parasitics -placement
    report_branches "Core clock balanced" $gates

    # Remove tree buffers that drive nothing
    # A gate or leaf that moved can leave its former driver without a load.
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {[string match clkbuf* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
                    lappend idle [list $inst $output]
                }
            }
        }
        if {![llength $idle]} {
            break
        }
        foreach entry $idle {
            lassign $entry inst output
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Removed $removed tree buffers without a load"
    estimate_parasitics -placement

    # Hang each SRAM clock pin on the register tree
    # The bank read starts at the SRAM's clock, so each SRAM is aimed a little
    # ahead of the register mean, through a buffer of its own beside the pin.
    # A buffer at the tree net instead left 11 SRAM clock pins over 60 ps of
    # slew at TT, from the wire into their 25 fF pins.
    set register_mean [mean_arrival [all_core_registers]]
    set candidates [tap_candidates [lrange [tree_nets $trunk] 1 end]]
    puts [format "Hanging the SRAM clocks at %.1f ps, %d ps ahead of the register mean" \
        [expr {$register_mean - $sram_clock_lead}] $sram_clock_lead]
    foreach entry $sram_clocks {
        lassign $entry pin port
        hang_clock_pin $pin [expr {$register_mean - $sram_clock_lead}] $candidates $sram_buffers {} $sram_reach 0 1 $sram_buffer_delay
    }

    # Legalize the tree buffers
    estimate_parasitics -placement
    detailed_placement
    estimate_parasitics -placement
    report_branches "Core clock legalized" $gates

    # Report the port registers' spread
    # Sign-off holds every register on a path from a budgeted input or to a
    # budgeted output within 5% of the period (50 ps) of the register mean at
    # every corner, on the routed tree. The SRAM buffers load the tree nets
    # that they hang on after the leaves are balanced, which makes the
    # branches below those nets later (run rel-13: the ungated branch from
    # 306.7 to 330.4 ps on average against a register mean of 299.8 ps, its
    # port registers up to 45.1 ps after the mean). The tree stage moves no
    # register for that: the post-route repair swaps the flavour of the
    # buffers above the late ones on the extracted route (see
    # flow/route_repair.tcl). Moving port registers here onto other leaves
    # left one leaf with 32 sinks and 72.6 ps of clock slew at TT against
    # sign-off's 60 (run rel-13).
    report_port_registers "Port registers" [core_port_registers] [mean_arrival [all_core_registers]]

    # Save the built tree and repair it in a new session
    write_db $build_dir/10_cts_tree.odb
    puts "Tree built in [expr {[clock seconds] - $stage_start}] s, repairing in a new session"
    exec env CTS_PART=repair openroad -no_init -no_splash -threads $threads -exit flow/cts.tcl \
        -log $build_dir/logs/10_cts_repair.log >@ stdout 2>@ stderr
    exit
}

# Open the built tree
set stage_start [clock seconds]
read_corner_libraries
read_db $build_dir/10_cts_tree.odb
read_constraints constraints/malabo_ftr_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Count port budgets from the built tree
set ::clock_tree_built 1
read_constraints constraints/malabo_ftr_func.sdc
estimate_parasitics -placement
report_corners cts_before_repair

# Free scan_en while repairing
# The functional SDC holds scan_en low. Freed, it lets repair treat every
# shift path from a QN to the next SI as it is timed in shift mode.
unset_case_analysis [get_ports scan_en]

# Count the shift paths that miss hold
proc report_shift_hold {title} {
    set missing 0
    set worst 1e9
    set pins [get_pins -hierarchical */SI]
    if {![llength $pins]} {
        error "no scan input pins to time"
    }
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
            if {$slack < $::hold_margin} {
                incr missing
            }
        }
    }
    puts [format "%s: %d SI pins under %d ps of hold slack, worst %.1f ps" $title $missing $::hold_margin $worst]
}
report_shift_hold "Scan order of the scan stage"

# Trace the chains in shift order
# The chains are read from the netlist rather than from scan_order.txt, which
# this stage rewrites, so that a second run of the stage on 9_scan.odb reads
# the order that the database holds.
set chains [dict create]
set traced [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set names {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        set searching [list $net]
        while {[llength $searching] && $next eq "NULL"} {
            set searching [lassign $searching searched]
            foreach iterm [$searched getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    if {[dict exists $traced [$inst getName]]} {
                        error "chain $chain runs through [$inst getName] twice"
                    }
                    dict set traced [$inst getName] 1
                    lappend names [$inst getName]
                    set next [[$inst findITerm QN] getNet]
                    break
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend searching $output
                    }
                }
            }
        }
        set net $next
    }
    if {![llength $names]} {
        error "scan_in\[$chain\] reaches no scan flop"
    }
    dict set chains $chain $names
}

# Reorder each chain by clock leaf
# Neighbours on different leaves see the leaves' skew on the shift path, which
# cost over 4,000 hold buffers in run pass-1. Each chain keeps its own flops,
# so the lengths stay as the scan stage balanced them. The leaves are taken in
# the order in which the chain reached them, and flops within a leaf keep
# their order. The new reports replace the scan stage's only once complete.
set crossings_before 0
set crossings_after 0
set report [open $report_dir/scan_chains.txt.new w]
set order_file [open $report_dir/scan_order.txt.new w]
puts $report [format "%-6s %-11s %7s  %-9s  %s" chain clock length inversion "first and last flop"]
foreach chain [lsort -integer [dict keys $chains]] {
    set names [dict get $chains $chain]
    set leaves [dict create]
    set previous_leaf ""
    set index 0
    foreach name $names {
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf && $previous_leaf ne ""} {
            incr crossings_before
        }
        set previous_leaf $leaf
        dict lappend leaves $leaf [list $index $name]
        incr index
    }
    set groups {}
    dict for {leaf members} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend groups [list $mean [lmap member $members { lindex $member 1 }]]
    }
    set ordered {}
    foreach group [lsort -real -index 0 $groups] {
        lappend ordered {*}[lindex $group 1]
    }
    incr crossings_after [expr {[llength $groups] - 1}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [expr {[llength $ordered] - 1}]
    set index $last
    while {$index > 0 && [string match *stage1_q* [lindex $ordered $index]]} {
        incr index -1
    }
    if {$index < $last} {
        set moved [lindex $ordered $index]
        set ordered [concat [lreplace $ordered $index $index] [list $moved]]
    }

    # Find the shift path's ends before rewiring
    set first [$block findInst [lindex $names 0]]
    set scan_input [[$first findITerm SI] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set output_pin "NULL"
    set pending [list [[[$block findInst [lindex $names end]] findITerm QN] getNet]]
    while {[llength $pending] && $output_pin eq "NULL"} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq $port_net} {
                set output_pin $iterm
                break
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    if {$output_pin eq "NULL"} {
        error "scan_out\[$chain\] is not reached from the last flop of chain $chain"
    }

    # Stitch the chain in its new order
    set previous $scan_input
    foreach name $ordered {
        set inst [$block findInst $name]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order_file "$chain $name"
    }
    $output_pin disconnect
    $output_pin connect $previous

    set clock [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
    set inversion [expr {[llength $ordered] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-11s %7d  %-9s  %s %s" $chain $clock [llength $ordered] $inversion \
        [list [lindex $ordered 0]] [list [lindex $ordered end]]]
}
close $report
close $order_file
file rename -force $report_dir/scan_chains.txt.new $report_dir/scan_chains.txt
file rename -force $report_dir/scan_order.txt.new $report_dir/scan_order.txt
puts [exec cat $report_dir/scan_chains.txt]
puts "Neighbours on different clock leaves: $crossings_before before, $crossings_after after reordering"

# Remove buffers that the old order left without a load
set removed 0
while {1} {
    set idle {}
    foreach inst [$block getInsts] {
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match clkload* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
                lappend idle [list $inst $output]
            }
        }
    }
    if {![llength $idle]} {
        break
    }
    foreach entry $idle {
        lassign $entry inst output
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Removed $removed buffers without a load"
estimate_parasitics -placement
report_shift_hold "Scan order by clock leaf"

# Repair slew, capacitance and fanout on the placed wires, with a margin for
# the routed wires
repair_design -slew_margin $design_repair_margin -cap_margin $design_repair_margin -verbose
detailed_placement
estimate_parasitics -placement
report_corners cts_after_design_repair

# Repair setup, then hold with a margin, at both corners
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair hold again on the legalized buffers
# Legalizing over 5,000 hold buffers moved them enough to leave 27 ps of hold
# at FF, so a second pass follows on the placed cells.
detailed_placement
estimate_parasitics -placement
time_scan_ports_for_hold
repair_timing -hold -hold_margin $hold_margin -verbose
untime_scan_ports
set_case_analysis 0 [get_ports scan_en]

# Legalize and check
# Only legalize from here on. Improving the placement for wire length after
# the tree pulled the SRAM clock buffers away from their SRAMs and left 63 ps
# of hold at FF.
detailed_placement
check_placement -verbose
connect_supplies
check_supplies
estimate_parasitics -placement
report_corners cts
puts "Repair session took [expr {[clock seconds] - $stage_start}] s"

save_stage 10_cts.odb
