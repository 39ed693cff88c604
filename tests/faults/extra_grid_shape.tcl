# Fault for check-eco-grid: one supply shape more than the base's grid
#
# Reads CHECK_ODB, adds a 2 um piece of M3 stripe to the first special wire
# of VDD at the core's lower left corner, and writes FAULT_ODB.

source flow/common.tcl
read_libraries SS
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set net [$block findNet VDD]
if {$net eq "NULL" || ![llength [$net getSWires]]} {
    error "no special wire of VDD in $::env(CHECK_ODB)"
}
set swire [lindex [$net getSWires] 0]
set layer [[ord::get_db_tech] findLayer M3]
set core [$block getCoreArea]
set x [expr {[$core xMin] + [dbu 1.0]}]
set y [expr {[$core yMin] + [dbu 1.0]}]
odb::dbSBox_create $swire $layer $x $y [expr {$x + [dbu 2.0]}] [expr {$y + 36}] STRIPE
puts "Added an M3 stripe piece of VDD at ($x, $y) dbu"
write_db $::env(FAULT_ODB)
