# Fault for check-eco-clock-wires: one clock wire piece more than the base's
#
# Reads CHECK_ODB, adds a 0.5 um M4 piece to the wire of the clock leaf
# clknet_leaf_10_core_clk, from the middle of its first M4 segment, and
# writes FAULT_ODB.

source flow/common.tcl
read_libraries SS
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [$block findNet clknet_leaf_10_core_clk]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed clock leaf clknet_leaf_10_core_clk in $::env(CHECK_ODB)"
}
set wire [$net getWire]

# Find the first M4 segment
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
$paths begin $wire
set start {}
while {![llength $start] && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M4"} {
            set start [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            break
        }
    }
}
if {![llength $start]} {
    error "clknet_leaf_10_core_clk has no M4 segment"
}

# Append the piece
lassign $start x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [dbu 0.5]}] $y
$encoder end
puts "Added an M4 piece to clknet_leaf_10_core_clk at ($x, $y) dbu"
write_db $::env(FAULT_ODB)
