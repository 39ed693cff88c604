# ECO on the routed base

source flow/common.tcl

# Settings of this stage alone, kept here rather than in flow/config.tcl,
# which every stage of the base reads, so that a change to them reruns the
# ECO and not the base
# A new net's loads farther than this (um) from their driver are reached
# through repeaters (run rel-9: the zeroing enable's trunk of about 115 um
# from its flop left two buffer inputs over the slew limit)
set eco_trunk_reach 35
# The new cells keep out of the windows of this size (um) whose M2 and M3
# signal wire in the base's route is at or above this percentile of the
# windows with cells (run rel-9: three shorts in the busiest window)
set eco_hot_window 5.4
set eco_hot_percentile 95
# A new cell looks this far (um) from its settled place, in steps of the
# tile (um), for a place whose crossing nets hold less wire in hot windows
set eco_quiet_reach 10.8
set eco_quiet_tile 1.08
# A new flop joins the clock leaf of a chain flop within this distance
# (um) whose leaf spans the least with it (run rel-9: a leaf of 37 um,
# routed again, broke clock slew and hold)
set eco_leaf_reach 20

read_corner_libraries
set base_odb $::env(ECO_BASE)
set base_reports $::env(ECO_BASE_REPORTS)
set build_dir $::env(ECO_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
read_db $base_odb
set ::clock_tree_built 1
read_constraints constraints/malabo_ftr_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/eco_edits.tcl
if {[llength $eco_removed]} {
    error "the patch removes [llength $eco_removed] registers, which this script does not stitch out of the chains"
}

# Worst setup and hold slack at each corner
proc worst_slacks {} {
    global timing_corners
    set slacks [dict create]
    foreach corner $timing_corners {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            dict set slacks ${check}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        }
    }
    return $slacks
}

# Time the base on placement estimates
# Both measurements use the same estimate, because the base's routing is
# detailed and the ECO's new nets have only global routes.
estimate_parasitics -placement
report_corners eco_before
set before [worst_slacks]

# Remove the fillers, which the final stage puts back
remove_fillers

# Record every placed cell, to count the moved ones
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    }
}
set start_cells [dict size $start_places]

# Start incremental global routing before the edits
# The router then reroutes only the nets that the edits touch.
global_route -start_incremental

# Create the nets and gates of the copied cones
foreach entry $eco_nets {
    odb::dbNet_create $block [lindex $entry 0]
}
set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for $name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

# Create the new registers as scan flops under their RTL names
set new_flops {}
foreach entry $eco_flops {
    lassign $entry name master_name d_net qn_net
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
        error "$name maps to $master_name, which has no SDFH twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    [$flop findITerm D] connect [$block findNet $d_net]
    [$flop findITerm QN] connect [$block findNet $qn_net]
    lappend new_flops $flop
    lappend new_cells $flop
}

# Join the gates' pins to their nets
foreach entry $eco_connections {
    lassign $entry name pin net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name for $name/$pin"
    }
    [[$block findInst $name] findITerm $pin] connect $net
}

# Drive each changed endpoint's buffer chain from its new cone
# The chain's hold and repair buffers stay, and only its first pin moves.
set touched [dict create]
set dropped {}
foreach entry $eco_endpoints {
    lassign $entry endpoint endpoint_pin head head_pin net_name
    if {$head eq "\$port"} {
        error "the patch changes output port $head_pin, which this script does not drive"
    }
    set iterm [[$block findInst $head] findITerm $head_pin]
    set old_net [$iterm getNet]
    set new_net [$block findNet $net_name]
    $iterm disconnect
    $iterm connect $new_net
    dict set touched [$old_net getName] 1
    dict set touched $net_name 1
    lappend dropped $old_net
}
puts "Moved [llength $eco_endpoints] endpoint chains onto their new cones"

# Sweep the gates that drive nothing now
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept 0
set pending $dropped
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[has_loads $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
        continue
    }
    set live 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal] && [has_loads $other]} {
            set live 1
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $other
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other ne "NULL" && ![$iterm isSpecial]} {
            dict set touched [$other getName] 1
        }
    }
    odb::dbInst_destroy $driver
    incr swept
    lappend pending {*}$inputs
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "Swept $swept dead gates"

# Reserve bands above the bank groups, as macro placement left them
set core [$block getCoreArea]
set bank_width [um [[[lindex [macros_of fakeram7_256x32] 0] getMaster] getWidth]]
set group_width [expr {4 * $bank_width + 2 * $bank_channel}]
set band_bottom [expr {[um [$core yMin]] + 42.0 + $macro_halo}]
set bands {}
foreach left [list [um [$core xMin]] [expr {[um [$core xMax]] - $group_width}]] {
    lappend bands [list $left $band_bottom [expr {$left + $group_width}] [expr {$band_bottom + $eco_reserve_height}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a cell at the nearest point of a reserve band
# A cell whose connections lie far from both bands, such as the register
# block's read mux, stays beside them instead, because a trip to the band
# and back broke the crossing budget of the register bridge by 9 ps.
set band_reach [dbu 20.0]
proc place_in_band {inst x y} {
    global bands band_reach
    set best {}
    foreach band $bands {
        lassign [lmap value $band { dbu $value }] left bottom right top
        set width [[$inst getMaster] getWidth]
        set cx [expr {min(max($x, $left), $right - $width)}]
        set cy [expr {min(max($y, $bottom), $top - [[$inst getMaster] getHeight])}]
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $cx $cy]
        }
    }
    if {[lindex $best 0] > $band_reach} {
        set best [list 0 $x $y]
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    $inst setPlacementStatus PLACED
}

# Place each new cell at the mean of the cells it connects to
# New cells start at the middle of the west band and settle over a few rounds.
lassign [lindex $bands 0] left bottom right top
foreach inst $new_cells {
    $inst setLocation [dbu [expr {($left + $right) / 2}]] [dbu $bottom]
    $inst setPlacementStatus PLACED
}
# A net of more than eco_settle_pins pins does not pull its cells: in run
# eco-7 the zeroing enable's 96 loads, all new, held each other at the
# west band's start, so the AND gate of bank_write_data[1] stood at x 41 um
# with its driver and its load at x 185 and 183 um, and 113 pins came out
# over the slew limit on the route. The enable's buffers follow their
# loads' groups instead.
proc settle {cells rounds} {
    global eco_settle_pins
    for {set round 0} {$round < $rounds} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
                    continue
                }
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $eco_settle_pins} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst} {
                        lassign [center [$other getInst]] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                place_in_band $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            }
        }
    }
}
settle $new_cells 4

# Buffer the new nets of high fanout, one buffer to each group of loads
set fanout_limit 24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set buffers {}
foreach entry $eco_nets {
    set net [$block findNet [lindex $entry 0]]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set index [llength $buffers]
        set buffer [odb::dbInst_create $block $buffer_master "eco_buffer_$index"]
        set buffer_net [odb::dbNet_create $block "eco_buffer_net_$index"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffer_net
        set xs {}
        set ys {}
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $buffer_net
            lappend xs $x
            lappend ys $y
        }
        place_in_band $buffer [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lappend buffers $buffer
        dict set touched [$buffer_net getName] 1
    }
    puts "Buffered [lindex $entry 0]: [llength $loads] loads in $groups groups"
}
lappend new_cells {*}$buffers
foreach entry $eco_nets {
    dict set touched [lindex $entry 0] 1
}

# Repeat the long trunks of the new nets
# In run rel-9 the zeroing enable's trunk ran from its flop at x 146 um to
# its four fanout buffers between x 33 and 150 um with no repeater, and two
# buffer inputs came out at 456.9 and 408.7 ps of slew at SS, over the
# limit of 320, with the flop at its largest size. Loads farther than
# eco_trunk_reach from the driver are served through a repeater placed that
# far along the way to them, one chain for each side, and the chain goes
# on from each repeater until every load is within reach of its driver.
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set repeaters {}
proc repeat_trunk {net source} {
    global block buffer_master repeaters eco_trunk_reach touched
    set reach [dbu $eco_trunk_reach]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set place [center [$iterm getInst]]
            if {[manhattan $source $place] > $reach} {
                lappend far [list $iterm {*}$place]
            }
        }
    }
    # One chain for each side of the driver, by the longer axis of the
    # farthest load
    set sides [dict create]
    foreach load $far {
        lassign $load iterm x y
        set dx [expr {$x - [lindex $source 0]}]
        set dy [expr {$y - [lindex $source 1]}]
        if {abs($dx) >= abs($dy)} {
            set side [expr {$dx < 0 ? "west" : "east"}]
        } else {
            set side [expr {$dy < 0 ? "south" : "north"}]
        }
        dict lappend sides $side $load
    }
    dict for {side loads} $sides {
        set xs {}
        set ys {}
        foreach load $loads {
            lappend xs [lindex $load 1]
            lappend ys [lindex $load 2]
        }
        set target [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set fraction [expr {min(1.0, double($reach) / max(1, [manhattan $source $target]))}]
        set x [expr {round([lindex $source 0] + $fraction * ([lindex $target 0] - [lindex $source 0]))}]
        set y [expr {round([lindex $source 1] + $fraction * ([lindex $target 1] - [lindex $source 1]))}]
        set index [llength $repeaters]
        set repeater [odb::dbInst_create $block $buffer_master "eco_repeater_$index"]
        set repeater_net [odb::dbNet_create $block "eco_repeater_net_$index"]
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $repeater_net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $repeater_net
        }
        place_in_band $repeater $x $y
        lappend repeaters $repeater
        dict set touched [$repeater_net getName] 1
        puts [format "Repeater %s on %s at (%.1f, %.1f) um for %d loads to the %s" [$repeater getName] \
            [$net getName] [um $x] [um $y] [llength $loads] $side]
        repeat_trunk $repeater_net [center $repeater]
    }
}
foreach entry $eco_nets {
    set net [$block findNet [lindex $entry 0]]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        repeat_trunk $net [center $driver]
    }
}
lappend new_cells {*}$repeaters
puts "Added [llength $repeaters] trunk repeaters"

# Keep the rerouted nets out of the busiest routing windows
# Run rel-9's revision left three router shorts in lane 0's busiest 5.4 um
# window, (118.8, 59.4) um, whose base route holds 817 um of M2 and M3
# signal wire against a median of 410 over the windows with cells. The
# shorts were on lane nets of 6 to 24 pins that the ECO routed again whole
# because a new cell sat under their wires 5 to 15 um away. Moving the new
# cells out of the busiest windows alone did not help: the nets that the
# edit routed again still held 5,038 um of wire in them, against rel-9's
# 4,986 (run eco-10). So each new cell outside the reserve bands takes,
# within eco_quiet_reach of its settled place, the place whose crossing
# nets (those with wires on M1 to M3 in its box, which the edit routes
# again) cost least: one for each net, one for each um of its base wire in
# a hot window (at or above eco_hot_percentile of the windows with cells),
# and two for each um of displacement.
proc wire_segments {net layers} {
    set decoder [odb::dbWireDecoder]
    set segments {}
    $decoder begin [$net getWire]
    set layer ""
    set last ""
    while {1} {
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
        if {$last ne "" && $layer in $layers} {
            lappend segments [list $layer {*}$last {*}$point]
        }
        set last $point
    }
    return $segments
}
set hot_size [dbu $eco_hot_window]
set usable [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [center $inst] x y
        dict set usable [list [expr {$x / $hot_size}] [expr {$y / $hot_size}]] 1
    }
}
set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        lappend routed_nets $net
    }
}
set wire_length [dict create]
foreach net $routed_nets {
    foreach segment [wire_segments $net {M2 M3}] {
        lassign $segment layer x0 y0 x1 y1
        dict incr wire_length [list [expr {($x0 + $x1) / 2 / $hot_size}] [expr {($y0 + $y1) / 2 / $hot_size}]] \
            [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
}
set lengths {}
dict for {key unused} $usable {
    lappend lengths [expr {[dict exists $wire_length $key] ? [dict get $wire_length $key] : 0}]
}
set hot_lengths [lsort -integer $lengths]
set hot_limit [lindex $hot_lengths [expr {int([llength $hot_lengths] * $eco_hot_percentile / 100.0)}]]
set hot [dict create]
dict for {key length} $wire_length {
    if {$length >= $hot_limit && [dict exists $usable $key]} {
        dict set hot $key $length
    }
}
puts [format "Hot windows: %d of %d at or above %.1f um of M2 and M3 wire (median %.1f, busiest %.1f)" \
    [dict size $hot] [llength $hot_lengths] [um $hot_limit] [um [lindex $hot_lengths [expr {[llength $hot_lengths] / 2}]]] [um [lindex $hot_lengths end]]]

# Each routed net's wire in hot windows, and the nets with wires on M1 to
# M3 in each tile of eco_quiet_tile um
set tile [dbu $eco_quiet_tile]
set hot_wire [dict create]
set tile_nets [dict create]
foreach net $routed_nets {
    set name [$net getName]
    set length 0
    set tiles [dict create]
    foreach segment [wire_segments $net {M1 M2 M3}] {
        lassign $segment layer x0 y0 x1 y1
        if {$layer ne "M1" && [dict exists $hot [list [expr {($x0 + $x1) / 2 / $hot_size}] [expr {($y0 + $y1) / 2 / $hot_size}]]]} {
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        for {set i [expr {min($x0, $x1) / $tile}]} {$i <= max($x0, $x1) / $tile} {incr i} {
            for {set j [expr {min($y0, $y1) / $tile}]} {$j <= max($y0, $y1) / $tile} {incr j} {
                dict set tiles [list $i $j] 1
            }
        }
    }
    dict set hot_wire $name $length
    foreach key [dict keys $tiles] {
        dict lappend tile_nets $key $name
    }
}

# The nets whose wires a cell's box would cross at a centre
proc crossing_nets {inst cx cy} {
    global tile tile_nets
    set half_width [expr {[[$inst getMaster] getWidth] / 2 + [dbu 0.05]}]
    set half_height [expr {[[$inst getMaster] getHeight] / 2 + [dbu 0.05]}]
    set nets [dict create]
    for {set i [expr {($cx - $half_width) / $tile}]} {$i <= ($cx + $half_width) / $tile} {incr i} {
        for {set j [expr {($cy - $half_height) / $tile}]} {$j <= ($cy + $half_height) / $tile} {incr j} {
            if {[dict exists $tile_nets [list $i $j]]} {
                foreach name [dict get $tile_nets [list $i $j]] {
                    dict set nets $name 1
                }
            }
        }
    }
    return [dict keys $nets]
}
proc crossing_cost {nets} {
    global hot_wire
    set cost 0.0
    foreach name $nets {
        set cost [expr {$cost + 1.0 + [um [dict get $hot_wire $name]]}]
    }
    return $cost
}
proc in_band {inst} {
    global bands
    lassign [center $inst] x y
    foreach band $bands {
        lassign [lmap value $band { dbu $value }] left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}
set core_box [$block getCoreArea]
set quiet_moved 0
set quiet_before 0.0
set quiet_after 0.0
foreach inst $new_cells {
    if {[in_band $inst]} {
        continue
    }
    lassign [center $inst] x y
    set best_cost [crossing_cost [crossing_nets $inst $x $y]]
    set quiet_before [expr {$quiet_before + $best_cost}]
    set best [list $x $y]
    set reach [dbu $eco_quiet_reach]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx $tile} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy $tile} {
            set cx [expr {$x + $dx}]
            set cy [expr {$y + $dy}]
            if {$cx <= [$core_box xMin] || $cx >= [$core_box xMax] || $cy <= [$core_box yMin] || $cy >= [$core_box yMax] ||
                ![dict exists $usable [list [expr {$cx / $hot_size}] [expr {$cy / $hot_size}]]]} {
                continue
            }
            set cost [expr {[crossing_cost [crossing_nets $inst $cx $cy]] + 2.0 * [um [expr {abs($dx) + abs($dy)}]]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $cx $cy]
            }
        }
    }
    set quiet_after [expr {$quiet_after + $best_cost}]
    if {$best ne [list $x $y]} {
        lassign $best cx cy
        $inst setLocation [expr {$cx - [[$inst getMaster] getWidth] / 2}] [expr {$cy - [[$inst getMaster] getHeight] / 2}]
        incr quiet_moved
    }
}
puts [format "Moved %d new cells to quieter places: crossing cost %.0f before, %.0f after with displacement" \
    $quiet_moved $quiet_before $quiet_after]

# Read the base's scan chains
set order_file [open $base_reports/scan_order.txt]
set chains [dict create]
while {[gets $order_file line] >= 0} {
    if {[regexp {^(\d+) (.+)$} $line -> chain name]} {
        dict lappend chains $chain $name
    }
}
close $order_file

# Join each new flop to the nearest flop of a core chain on an ungated leaf
# The flop takes that neighbour's clock leaf, scan enable net and place in
# the chain, so no clock buffer is added and the chain stays in one domain.
set chain_of [dict create]
dict for {chain names} $chains {
    if {$chain < 7} {
        set index 0
        foreach name $names {
            dict set chain_of $name [list $chain $index]
            incr index
        }
    }
}
# Follow a clock pin up through buffers, and refuse a clock gate on the way
proc ungated_core_leaf {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "core_clk"}]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The clock leaf that a new flop joins is routed again whole. In run
# rel-9 the sequencer's new flop joined the nearest chain flop's leaf,
# clknet_leaf_54_core_clk, whose sinks spread over 37 um, from the write
# crossbar down to the register bridge; routed again, the leaf came out at
# 74.5 ps of clock slew at TT against 60, and its register bridge flops
# moved enough to miss hold by 9.2 ps at FF. So among the chain flops
# within eco_leaf_reach of the new flop, the one is taken whose leaf,
# with the new flop on it, spans the least (half perimeter of its pins'
# box) plus the distance to it; the nearest is taken if none is in reach.
proc leaf_span {net x y} {
    set xs [list $x]
    set ys [list $y]
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] ix iy
        lappend xs $ix
        lappend ys $iy
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set joined {}
foreach flop $new_flops {
    lassign [center $flop] x y
    set nearest {}
    set best {}
    dict for {name place} $chain_of {
        lassign $place chain index
        if {$index == [llength [dict get $chains $chain]] - 1 || [string match *stage1_q* $name]} {
            continue
        }
        set neighbour [$block findInst $name]
        lassign [center $neighbour] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$distance > [dbu $eco_leaf_reach] && [llength $nearest] && $distance >= [lindex $nearest 0]} {
            continue
        }
        if {![ungated_core_leaf [$neighbour findITerm CLK]]} {
            continue
        }
        set span [leaf_span [[$neighbour findITerm CLK] getNet] $x $y]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $name $chain $index $span]
        }
        if {$distance <= [dbu $eco_leaf_reach] && (![llength $best] || $span + $distance < [lindex $best 0])} {
            set best [list [expr {$span + $distance}] $name $chain $index $span $distance]
        }
    }
    if {![llength $nearest]} {
        error "no chain neighbour for [$flop getName]"
    }
    if {[llength $best]} {
        lassign $best cost name chain index span distance
    } else {
        lassign $nearest distance name chain index span
    }
    puts [format "%s takes the leaf of %s: %.1f um away, leaf span %.1f um with it (nearest chain flop %s, %.1f um, leaf span %.1f um)" \
        [$flop getName] $name [um $distance] [um $span] [lindex $nearest 1] [um [lindex $nearest 0]] [um [lindex $nearest 4]]]
    set neighbour [$block findInst $name]
    set names [dict get $chains $chain]
    set next [$block findInst [lindex $names [expr {$index + 1}]]]
    [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
    [$flop findITerm SI] connect [[$neighbour findITerm QN] getNet]
    set next_si [$next findITerm SI]
    $next_si disconnect
    $next_si connect [[$flop findITerm QN] getNet]
    dict set touched [[[$neighbour findITerm CLK] getNet] getName] 1
    dict set touched [[[$neighbour findITerm SE] getNet] getName] 1
    dict set touched [[[$neighbour findITerm QN] getNet] getName] 1
    dict set chains $chain [linsert $names [expr {$index + 1}] [$flop getName]]

    # Shift the later places of the chain by one
    dict for {other place} $chain_of {
        lassign $place other_chain other_index
        if {$other_chain == $chain && $other_index > $index} {
            dict set chain_of $other [list $other_chain [expr {$other_index + 1}]]
        }
    }
    dict set chain_of [$flop getName] [list $chain [expr {$index + 1}]]
    lappend joined [list [$flop getName] $chain $name [format %.1f [um $distance]] \
        [[[$neighbour findITerm CLK] getNet] getName] [format %.1f [um $span]]]
    puts [format "%s joins chain %d after %s, %.1f um away" [$flop getName] $chain $name [um $distance]]
}

# Write the joined leaves
# Every other clock net keeps the base's wires in each later stage of the
# revision, which reads this file; a joined leaf is routed again with its
# new sink.
set clock_leaves [lsort -unique [lmap entry $joined { lindex $entry 4 }]]
set handle [open $build_dir/clock_leaves.txt w]
puts $handle [join $clock_leaves "\n"]
close $handle
proc kept_clock_net {net} {
    global clock_leaves
    return [expr {[$net getSigType] eq "CLOCK" && [lsearch -exact $clock_leaves [$net getName]] < 0}]
}

# Check the chain balance
set lengths {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend lengths [llength [dict get $chains $chain]]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest - $shortest > 0.05 * $longest} {
    error "core chains of $shortest to $longest flops are not within 5%"
}

# Write the chain reports that the scan shift simulation reads
set order_file [open $report_dir/scan_order.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $order_file "$chain $name"
    }
}
close $order_file
set base_report [open $base_reports/scan_chains.txt]
set report [open $report_dir/scan_chains.txt w]
puts $report [gets $base_report]
while {[gets $base_report line] >= 0} {
    lassign $line chain clock
    set names [dict get $chains $chain]
    set inversion [expr {[llength $names] % 2 ? "inverted" : "true"}]
    puts $report [format "%-6d %-11s %7d  %-9s  %s %s" $chain $clock [llength $names] $inversion \
        [list [lindex $names 0]] [list [lindex $names end]]]
}
close $base_report
close $report
puts [exec cat $report_dir/scan_chains.txt]

# Legalize the new cells with every base cell locked
connect_supplies
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}
detailed_placement
foreach inst $unlocked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_supplies

# Worst hold slack of the paths through some pins or nets, over both corners
proc worst_hold {through} {
    global timing_corners
    set worst 1e9
    foreach corner $timing_corners {
        sta::redirect_string_begin
        report_checks -path_delay min -through $through -scenes $corner -format end -group_path_count 1 -digits 1
        set text [sta::redirect_string_end]
        foreach {match value} [regexp -all -inline {(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)} $text] {
            set worst [expr {min($worst, $value)}]
        }
    }
    return $worst
}

# Put one delay buffer between a driver pin and the rest of its net
proc delay_pin {iterm index} {
    global block db
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_hold_$index"]
    set buffer_net [odb::dbNet_create $block "eco_hold_net_$index"]
    $iterm disconnect
    $iterm connect $buffer_net
    [$buffer findITerm A] connect $buffer_net
    [$buffer findITerm Y] connect $net
    set box [[$iterm getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Size up the drivers of the new and touched nets that come near the slew
# limit on the placement estimate
# Run eco-7's route fix found 113 pins over 310 ps at SS on the revision's
# route before repair, on the nets of 76 drivers: 31 of the new gates and
# 43 drivers of bank_write_data that the change loads. Sized after the
# route, their cells cross 494 kept nets, which the route fix must route
# again. They are sized here, before the route, against a limit tightened
# by eco_slew_margin for the longer routed wires, one step a pass. The
# base's flops and the clock tree's cells keep their size.
set eco_slew_target 0
proc eco_slew_violators {target} {
    set_max_transition $target [current_design]
    with_output_to_variable text { report_check_types -max_slew -violators -max_count 100000 }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)} $line -> pin_name]} {
            lappend pins $pin_name
        }
    }
    return $pins
}
with_output_to_variable text { report_check_types -max_slew }
if {![regexp -line {^\S+\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $text -> slew_limit worst_slew slack]} {
    error "no slew check line in:\n$text"
}
set eco_slew_target [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set sizable [dict create]
foreach inst $new_cells {
    dict set sizable [$inst getName] 1
}
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            dict set sizable [$inst getName] 1
        }
    }
}
foreach inst $new_flops {
    dict set sizable [$inst getName] 1
}
set sized {}
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set drivers [dict create]
    foreach pin_name [eco_slew_violators $eco_slew_target] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell_name [get_full_name [get_cells -of_objects $driver]]
            set inst [$block findInst $cell_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
            }
            if {$inst ne "NULL" && [dict exists $sizable [$inst getName]]} {
                dict set drivers [$inst getName] $inst
            }
        }
    }
    set step 0
    dict for {name inst} $drivers {
        set old [[$inst getMaster] getName]
        set new [next_size $old]
        if {$new eq ""} {
            puts "No larger size of $old for $name"
            continue
        }
        if {![$inst swapMaster [$db findMaster $new]]} {
            error "cannot swap $name from $old to $new"
        }
        puts "Sized $name from $old to $new"
        incr step
        if {[lsearch -exact $sized $inst] < 0} {
            lappend sized $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    puts "Slew pass $pass: [dict size $drivers] drivers over $eco_slew_target ps on the estimate, $step sized up"
    if {!$step} {
        break
    }
}
set_max_transition $slew_limit [current_design]
# Legalize the sized cells with every other cell locked
if {[llength $sized]} {
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $sized $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "Sized up [llength $sized] drivers for slew before the route"

# Delay the new paths that miss hold, at the root of a shared trunk
# Each new flop's output and each new net that fans out to buffers is
# delayed where it leaves its driver, so that one chain serves all of its
# loads, and each new flop's D pin is delayed on its own.
estimate_parasitics -placement
set hold_buffers {}
set roots {}
foreach flop $new_flops {
    lappend roots [$flop findITerm QN]
}
foreach buffer $buffers {
    set trunk [[$buffer findITerm A] getNet]
    foreach iterm [$trunk getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $roots $iterm] < 0} {
            lappend roots $iterm
        }
    }
}
foreach root $roots {
    for {set round 0} {$round < 8} {incr round} {
        set slack [worst_hold [get_nets [[$root getNet] getName]]]
        if {$slack >= $hold_margin} {
            break
        }
        lappend hold_buffers [delay_pin $root [llength $hold_buffers]]
        estimate_parasitics -placement
    }
}
foreach flop $new_flops {
    set d_pin [$flop findITerm D]
    for {set round 0} {$round < 8} {incr round} {
        set slack [worst_hold [get_pins [$flop getName]/D]]
        if {$slack >= $hold_margin} {
            break
        }
        set driver "NULL"
        foreach iterm [[$d_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        # Delay only the D pin, so that the driver's other loads keep their timing
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "eco_hold_[llength $hold_buffers]"]
        set buffer_net [odb::dbNet_create $block "eco_hold_net_[llength $hold_buffers]"]
        set old_net [$d_pin getNet]
        $d_pin disconnect
        $d_pin connect $buffer_net
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm Y] connect $buffer_net
        set box [$flop getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend hold_buffers $buffer
        estimate_parasitics -placement
    }
}
puts "Added [llength $hold_buffers] hold buffers on the new paths"
foreach buffer $hold_buffers {
    dict set touched [[[$buffer findITerm A] getNet] getName] 1
    dict set touched [[[$buffer findITerm Y] getNet] getName] 1
}

# Legalize the hold buffers with every other cell locked
if {[llength $hold_buffers]} {
    connect_supplies
    set unlocked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $hold_buffers $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend unlocked $inst
        }
    }
    detailed_placement
    foreach inst $unlocked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Count the cells added, removed and moved
set placed_cells {}
set added 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        incr added
        lappend placed_cells $inst
    } else {
        incr kept
        if {[dict get $start_places $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
            incr moved
            lappend placed_cells $inst
        }
    }
}
set removed [expr {$start_cells - $kept}]

# The ECO's own changes to the base's cells, for the [frozen] table of the
# revision's sign-off configuration: the new flops, which join existing
# clock leaves, and the base cells that the edit removes or moves. Every
# other base cell must keep its place, and each name here is one that this
# edit changed.
set new_flops {}
set final_names [dict create]
foreach inst [$block getInsts] {
    dict set final_names [$inst getName] 1
    if {![[$inst getMaster] isBlock] && ![dict exists $start_places [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend new_flops [$inst getName]
    }
}
set removed_names {}
dict for {name place} $start_places {
    if {![dict exists $final_names $name]} {
        lappend removed_names $name
    }
}
set moved_names {}
foreach inst $placed_cells {
    if {[dict exists $start_places [$inst getName]]} {
        lappend moved_names [$inst getName]
    }
}
proc toml_strings {names} {
    set quoted {}
    foreach name [lsort $names] {
        lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
    }
    return "\[[join $quoted {, }]\]"
}
set handle [open $build_dir/frozen_except.toml w]
puts $handle "# Written by flow/eco.tcl: the cells that the ECO's edit adds as clock"
puts $handle "# sinks ([llength $new_flops] new flops) and the base cells that it removes"
puts $handle "# ([llength $removed_names]) or moves ([llength $moved_names]); signoff/malabo_ftr_eco.toml includes it"
puts $handle "\[frozen\]"
puts $handle "except = [toml_strings [concat $new_flops $removed_names $moved_names]]"
close $handle

# The nets whose kept wires cross a new or moved cell
# A net that keeps its wires keeps no guide in the ECO route, so the router
# cannot move it off a new cell's pins: the base's route fix left five M2
# shorts so (run fix-5), and the ECO's one-round route 5,940 markers (run
# eco-4). Such nets are routed again, except the clock nets, whose wires
# are frozen; the base's clock wires lie on M2 to M7, so the new cells'
# M1 pins stay free of them.
set cell_boxes {}
set halo [dbu 0.05]
foreach inst [lsort -unique [concat $placed_cells $sized]] {
    set bbox [$inst getBBox]
    lappend cell_boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
                            [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
}
set crossing 0
set kept_crossing 0
if {[llength $cell_boxes]} {
    foreach name [nets_with_wires_in $cell_boxes {M1 M2 M3}] {
        if {[kept_clock_net [$block findNet $name]]} {
            incr kept_crossing
        } elseif {![dict exists $touched $name]} {
            dict set touched $name 1
            incr crossing
        }
    }
}
puts "Routing again $crossing nets whose wires cross the [llength $placed_cells] new or moved cells and the [llength $sized] sized ones; $kept_crossing clock nets crossing them keep their wires"

# Drop the wires of every touched net and route them globally again
set rerouted 0
dict for {name unused} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[kept_clock_net $net]} {
        error "the edit touches the clock net $name, which keeps its wires"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt -allow_congestion

# Time the revision on the same estimates
estimate_parasitics -placement
report_corners eco_after
set after [worst_slacks]

# The base wire in hot windows of the nets routed again
set rerouted_hot 0
set rerouted_hot_nets 0
dict for {name unused} $touched {
    if {[dict exists $hot_wire $name] && [dict get $hot_wire $name] > 0} {
        incr rerouted_hot [dict get $hot_wire $name]
        incr rerouted_hot_nets
    }
}

# Report the ECO
set report [open $report_dir/eco.txt w]
puts $report "base $base_odb"
puts $report "cells_added $added"
puts $report "cells_removed $removed"
puts $report "cells_moved $moved"
puts $report "cells_added_and_moved [expr {$added + $moved}]"
puts $report "gates_swept $swept"
puts $report "fanout_buffers [llength $buffers]"
puts $report "trunk_repeaters [llength $repeaters] (reach $eco_trunk_reach um)"
puts $report [format "hot_windows %d of %d (%.1f um windows at or above %.1f um of M2 and M3 wire)" [dict size $hot] [llength $hot_lengths] $eco_hot_window [um $hot_limit]]
puts $report [format "cells_moved_to_quieter_places %d (crossing cost %.0f before, %.0f after)" $quiet_moved $quiet_before $quiet_after]
puts $report [format "rerouted_nets_in_hot_windows %d holding %.1f um of base wire there" $rerouted_hot_nets [um $rerouted_hot]]
puts $report "drivers_sized_for_slew [llength $sized] (target $eco_slew_target ps on the placement estimate)"
puts $report "nets_rerouted $rerouted"
set kept_clock_nets [llength [lmap net [$block getNets] { if {[kept_clock_net $net]} { set net } else continue }]]
puts $report "clock_nets_kept $kept_clock_nets ($kept_crossing of them cross new or moved cells), leaves routed again [llength $clock_leaves]: [join $clock_leaves { }]"
foreach key [dict keys $before] {
    puts $report [format "%s_ps before %.1f after %.1f" $key [dict get $before $key] [dict get $after $key]]
}
foreach entry $joined {
    puts $report "scan [lindex $entry 0] chain [lindex $entry 1] after [lindex $entry 2] [lindex $entry 3] um, clock leaf [lindex $entry 4] spanning [lindex $entry 5] um"
}
close $report
puts [exec cat $report_dir/eco.txt]
if {$added + $moved > 300} {
    error "the ECO adds or moves [expr {$added + $moved}] cells, over 300"
}

# Check that every frozen clock net still has the base's wires
foreach net [$block getNets] {
    if {[kept_clock_net $net] && [$net getWire] eq "NULL"} {
        error "the clock net [$net getName] lost its wires in the edit"
    }
}
write_guides $build_dir/11_eco_incremental.guide
save_stage 11_global_route.odb

# Guides in the context of every other net
# The incremental global route starts from an empty grid once the design
# has detailed routes: on rel-9's routed base, with the wires of 100 lane
# nets dropped, it reported a demand of 0 on every layer (run eco-12), and
# this stage sets no layer adjustment. So the guides of the new and changed
# nets ran through the busiest regions as if they were free, and on
# rel-10's base the ECO route stalled at 6,027 markers for fifteen rounds,
# 5,426 of them between a net that it routed and one that kept its wires.
# The guides of every net without wires now come from a global route of the
# whole revision with the base's layer adjustments and options, run after
# the database is saved, with every other net's wires dropped in this
# session only; a net that this route leaves without a guide keeps the
# incremental route's.
set route_set {}
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND} &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        lappend route_set [$net getName]
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco_context_congestion.rpt -congestion_iterations $congestion_iterations \
    -resistance_aware -critical_nets_percentage $critical_nets -allow_congestion -verbose
write_guides $build_dir/11_eco_context.guide
set context_guides [guide_blocks $build_dir/11_eco_context.guide]
set incremental_guides [guide_blocks $build_dir/11_eco_incremental.guide]
set handle [open $build_dir/11_global_route.guide w]
set from_context 0
set from_incremental 0
set unguided {}
foreach name $route_set {
    if {[dict exists $context_guides $name]} {
        puts $handle "$name\n(\n[dict get $context_guides $name]\n)"
        incr from_context
    } elseif {[dict exists $incremental_guides $name]} {
        puts $handle "$name\n(\n[dict get $incremental_guides $name]\n)"
        incr from_incremental
    } else {
        lappend unguided $name
    }
}
close $handle
set report [open $report_dir/eco.txt a]
puts $report "guides_for_nets_without_wires [llength $route_set]: $from_context from the context route, $from_incremental from the incremental route, [llength $unguided] without"
close $report
puts "Guides of the [llength $route_set] nets without wires: $from_context from the context route, $from_incremental from the incremental route, [llength $unguided] without"
