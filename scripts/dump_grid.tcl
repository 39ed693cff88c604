# Write every supply shape of a database, one line each, for check-eco-grid
#
# GRID_ODB names the database and GRID_DUMP the file to write. A line gives
# the net, the wire's shape type, the layer or the via's name, and the box in
# database units, for every special wire box of each POWER and GROUND net;
# the lines are sorted, so two databases with the same grid give the same
# file. The last line counts the boxes of each layer and via.

source flow/common.tcl
read_libraries SS
read_db $::env(GRID_ODB)
set block [ord::get_db_block]

set lines {}
set per_layer [dict create]
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    incr nets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
                set kind via
            } else {
                set layer [[$box getTechLayer] getName]
                set kind [$box getWireShapeType]
            }
            lappend lines [format "%s %s %s %d %d %d %d" [$net getName] $kind $layer \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict incr per_layer $layer
        }
    }
}
if {$nets == 0 || [llength $lines] == 0} {
    error "no supply net or no supply shape in $::env(GRID_ODB)"
}
set handle [open $::env(GRID_DUMP) w]
puts $handle [join [lsort $lines] "\n"]
set counts {}
foreach layer [lsort [dict keys $per_layer]] {
    lappend counts "$layer=[dict get $per_layer $layer]"
}
puts $handle "# $nets supply nets, [llength $lines] shapes: [join $counts { }]"
close $handle
puts "Wrote [llength $lines] supply shapes of $nets nets to $::env(GRID_DUMP)"
