# Power grid

source flow/common.tcl
read_libraries SS
read_db $build_dir/4_pins.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [[$block getCoreArea] xMin]]
set core_bottom [um [[$block getCoreArea] yMin]]

# Connect every supply pin
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps, with via stacks from M9 down to the M2 rails
# Every gap between the M7 keep-out stripes holds one VDD and VSS pair, so no
# via stack enters a stripe and each rail gets a stack of each net every
# stripe period (9.6 um). Every rail segment, those in the channels included,
# is at least one period long or lies under a pair (checked on the grid of
# this stage: no rail of either net without a stack).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach pair $strap_pairs {
    lassign $pair offset width spacing
    add_pdn_stripe -grid core -layer M9 -width $width -pitch $stripe_period -starts_with POWER \
        -spacing $spacing -offset [expr {$offset + $width / 2 - $core_left}]
}
add_pdn_connect -grid core -layers {M1 M2}

# Keep each stack two cuts wide
# A stack as wide as its strap took 29% of the M3, M5 and M7 tracks over the
# logic. Two cuts carry a rail segment's few microamps with a drop well under
# a millivolt.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2

# Join the SRAMs' M4 supply pins to the M9 straps over them
# These stacks are kept two cuts wide too, to free M5 and M7 over the macros.
# A coefficient SRAM's 4 mW spreads over about 550 stacks of each net.
define_pdn_grid -name srams -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
pdngen

# Draw the wide M8 straps
# The straps run the full core width, over the SRAMs too, and are drawn after
# pdngen so that every via stack they cross stays in place. Each strap joins
# its own net's stacks where it crosses them and leaves a hole around every
# stack of the other net, so no rail or SRAM pin loses its stack.
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set core_right [um [[$block getCoreArea] xMax]]
set core_top [um [[$block getCoreArea] yMax]]

# Collect each net's M8 shapes as holes for the other net
proc m8_holes {net layer margin} {
    set holes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            set x 0
            set y 0
            set shapes [list $box]
            if {[$box isVia]} {
                set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
                lassign [$box getViaXY] x y
                set shapes [$via getBoxes]
            }
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $layer} {
                    lappend holes [list [expr {$x + [$shape xMin] - $margin}] [expr {$y + [$shape yMin] - $margin}] \
                        [expr {$x + [$shape xMax] + $margin}] [expr {$y + [$shape yMax] + $margin}]]
                }
            }
        }
    }
    return $holes
}

# Cut a strap into rectangles around the holes that it meets
# The strap is swept in x between hole edges, and each slice keeps the parts of
# its height that no hole covers. Slivers under the minimum width are dropped.
proc draw_strap {swire layer x0 y0 x1 y1 holes min_width} {
    set inside {}
    set edges [list $x0 $x1]
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 > $x0 && $hx0 < $x1 && $hy1 > $y0 && $hy0 < $y1} {
            lappend inside $hole
            lappend edges [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]
        }
    }
    set edges [lsort -integer -unique $edges]
    set count 0
    set pending {}
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left [lindex $edges $i]
        set right [lindex $edges $i+1]
        set covered {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hx0 <= $left && $hx1 >= $right} {
                lappend covered [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
            }
        }
        set free {}
        set bottom $y0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low - $bottom >= $min_width} {
                lappend free [list $bottom $low]
            }
            set bottom [expr {max($bottom, $high)}]
        }
        if {$y1 - $bottom >= $min_width} {
            lappend free [list $bottom $y1]
        }
        # Extend the open rectangles whose height repeats in this slice
        set next {}
        foreach span $free {
            set start $left
            foreach open $pending {
                if {[lindex $open 1] eq $span} {
                    set start [lindex $open 0]
                }
            }
            lappend next [list $start $span]
        }
        foreach open $pending {
            if {[lsearch -exact [lmap item $next { lindex $item 1 }] [lindex $open 1]] < 0} {
                lassign [lindex $open 1] low high
                odb::dbSBox_create $swire $layer [lindex $open 0] $low $left $high STRIPE
                incr count
            }
        }
        set pending $next
    }
    foreach open $pending {
        lassign [lindex $open 1] low high
        odb::dbSBox_create $swire $layer [lindex $open 0] $low $x1 $high STRIPE
        incr count
    }
    return $count
}

# Widen the holes that cut a strap's edge
# A hole that crosses a strap's edge and ends less than the minimum feature
# length inside it leaves a step in the edge shorter than that length. Such a
# hole is carried on into the strap to a step of m8_step.
proc edge_holes {holes y0 y1 step} {
    set adjusted {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hy0 < $y0 && $hy1 > $y0 && $hy1 - $y0 < $step} {
            set hy1 [expr {$y0 + $step}]
        }
        if {$hy1 > $y1 && $hy0 < $y1 && $y1 - $hy0 < $step} {
            set hy0 [expr {$y1 - $step}]
        }
        lappend adjusted [list $hx0 $hy0 $hx1 $hy1]
    }
    return $adjusted
}

# Join a strap to its own net's stack landings just beside its edges
# A landing less than m8_clearance outside a strap's edge would stand at a
# spacing that the deck forbids, and one that juts out of the edge by less
# than m8_step would leave steps under the minimum feature length. Each is
# joined to the strap by a rectangle of its own width, at least m8_step deep.
proc bridge_landings {swire layer x0 y0 x1 y1 landings clearance step} {
    set count 0
    foreach landing $landings {
        lassign $landing lx0 ly0 lx1 ly1
        if {$lx0 < $x0 || $lx1 > $x1} {
            continue
        }
        set box {}
        if {$ly1 < $y0 && $y0 - $ly1 < $clearance} {
            set box [list $lx0 $ly1 $lx1 $y0]
        } elseif {$ly0 < $y0 && $ly1 > $y0 && $y0 - $ly0 < $step} {
            set box [list $lx0 [expr {$y0 - $step}] $lx1 $y0]
        } elseif {$ly0 > $y1 && $ly0 - $y1 < $clearance} {
            set box [list $lx0 $y1 $lx1 $ly0]
        } elseif {$ly1 > $y1 && $ly0 < $y1 && $ly1 - $y1 < $step} {
            set box [list $lx0 $y1 $lx1 [expr {$y1 + $step}]]
        }
        if {$box ne {}} {
            odb::dbSBox_create $swire $layer {*}$box STRIPE
            incr count
        }
    }
    return $count
}

set holes [dict create VDD [m8_holes VSS $m8 [dbu $m8_clearance]] VSS [m8_holes VDD $m8 [dbu $m8_clearance]]]
set landings [dict create VDD [m8_holes VDD $m8 0] VSS [m8_holes VSS $m8 0]]
set segments 0
set bridges 0
foreach {net offset} [list VDD $m8_vdd_offset VSS [expr {$m8_vdd_offset + $m8_pitch / 2}]] {
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
    for {set y [expr {$core_bottom + $offset}]} {$y + $m8_width / 2 <= $core_top} {set y [expr {$y + $m8_pitch}]} {
        set y0 [dbu [expr {$y - $m8_width / 2}]]
        set y1 [dbu [expr {$y + $m8_width / 2}]]
        incr segments [draw_strap $swire $m8 [dbu $core_left] $y0 [dbu $core_right] $y1 \
            [edge_holes [dict get $holes $net] $y0 $y1 [dbu $m8_step]] [dbu 0.1]]
        incr bridges [bridge_landings $swire $m8 [dbu $core_left] $y0 [dbu $core_right] $y1 \
            [dict get $landings $net] [dbu $m8_clearance] [dbu $m8_step]]
    }
}
puts "Drew $segments M8 strap rectangles and $bridges bridges to landings beside them"

# Stop on any supply pin or strap left unconnected
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt} message]} {
        save_stage 5_grid_failed.odb
        error "$net grid: $message"
    }
}

# Write the bump feed points for the drop estimate and sign-off
# The bumps of both nets lie on one lattice of half the bump pitch, centred on
# the die: VDD where the column and row numbers are both even, VSS where both
# are odd. The estimate feeds each net over a square pad at every bump, and
# sign-off gets points on the net's M9 straps under each pad.
set lattice [expr {$bump_pitch / 2}]
set columns [expr {round($die_width / $lattice)}]
set rows [expr {round($die_height / $lattice)}]
set first_x [expr {($die_width - ($columns - 1) * $lattice) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $lattice) / 2}]
file mkdir $build_dir
set listed [open $build_dir/power_sources.toml w]
set vdd_straps [lmap pair $strap_pairs { lrange $pair 0 1 }]
set vss_straps [lmap pair $strap_pairs { lassign $pair offset width spacing; list [expr {$offset + $width + $spacing}] $width }]
foreach {net parity straps volts} [list VDD 0 $vdd_straps [dict get $supply_volts TT] VSS 1 $vss_straps 0.0] {
    set sources [open $build_dir/bumps_$net.loc w]
    set points {}
    for {set row $parity} {$row < $rows} {incr row 2} {
        set y [expr {$first_y + $row * $lattice}]
        for {set column $parity} {$column < $columns} {incr column 2} {
            set x [expr {$first_x + $column * $lattice}]
            puts $sources [format "%.3f,%.3f,%.3f,%.3f" $x $y $pad_size $volts]
            set centres {}
            foreach strap $straps {
                lassign $strap offset width
                set first [expr {int(ceil(($x - $pad_size / 2 - $offset - $width / 2) / $stripe_period))}]
                for {set k $first} {1} {incr k} {
                    set strap_x [expr {$offset + $width / 2 + $k * $stripe_period}]
                    if {$strap_x > $x + $pad_size / 2 - $width / 2} {
                        break
                    }
                    if {$strap_x > $core_left && $strap_x < $die_width - $core_left} {
                        lappend centres $strap_x
                    }
                }
            }
            foreach strap_x [lsort -real $centres] {
                foreach dy {-6.0 0.0 6.0} {
                    set point_y [expr {$y + $dy}]
                    if {$point_y > $core_bottom && $point_y < $die_height - $core_bottom} {
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
        }
    }
    close $sources
    puts "$net: [llength $points] feed points for sign-off"
    puts $listed "sources.$net = \[\n    [join $points ",\n    "],\n\]"
}
close $listed

save_stage 5_grid.odb
