# Netlist for gate-level simulation

source flow/common.tcl
set odb $::env(NETLIST_ODB)
set netlist $::env(NETLIST_VERILOG)
puts "Writing $netlist from $odb"

# Read the cell and macro views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $odb

# Leave out cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $netlist
puts "Left out [join $physical {, }]"
