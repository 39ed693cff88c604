# Clock wires of the base and the ECO revision, for check-eco-clock-wires
#
# CLOCK_WIRES_BASE and CLOCK_WIRES_ODB name the two databases, and
# CLOCK_WIRES_DIR the folder for base.txt, revision.txt and leaves.txt. A
# line gives the net, the layer or the via's name, and the box in database
# units, for every shape of the routed wire of each clock net. A leaf that a
# flop of the revision joins (a clock net with a cell that the base does not
# have) is routed again with its new sink: leaves.txt names it and neither
# file holds it. The lines are sorted, so two databases with the same clock
# wires give the same files.

source flow/common.tcl
read_libraries SS

# Read both databases
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(CLOCK_WIRES_BASE)
set base_block [[$base_db getChip] getBlock]
set revision_db [odb::dbDatabase_create]
odb::read_db $revision_db $::env(CLOCK_WIRES_ODB)
set revision_block [[$revision_db getChip] getBlock]

# Find the leaves that new cells join
set leaves {}
foreach net [$revision_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$base_block findInst [[$iterm getInst] getName]] eq "NULL"} {
            lappend leaves [$net getName]
            break
        }
    }
}
set leaves [lsort $leaves]

# Write the shapes of every other clock net
proc dump_clock_wires {block leaves file} {
    set lines {}
    set per_layer [dict create]
    set nets 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [lsearch -exact -sorted $leaves [$net getName]] >= 0} {
            continue
        }
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend unrouted [$net getName]
            lappend lines "[$net getName] unrouted"
            continue
        }
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    if {[$shape getTechVia] ne "NULL"} {
                        set layer [[$shape getTechVia] getName]
                    } else {
                        set layer [[$shape getVia] getName]
                    }
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend lines [format "%s %s %d %d %d %d" [$net getName] $layer \
                                   [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                dict incr per_layer $layer
            }
        }
    }
    if {$nets == 0 || [llength $lines] == 0} {
        error "no clock net or no clock wire in $file's database"
    }
    set handle [open $file w]
    puts $handle [join [lsort $lines] "\n"]
    set counts {}
    foreach layer [lsort [dict keys $per_layer]] {
        lappend counts "$layer=[dict get $per_layer $layer]"
    }
    puts $handle "# $nets clock nets, [llength $unrouted] without wires, [llength $lines] shapes: [join $counts { }]"
    close $handle
    puts "Wrote [llength $lines] shapes of $nets clock nets to $file"
}

dump_clock_wires $base_block $leaves $::env(CLOCK_WIRES_DIR)/base.txt
dump_clock_wires $revision_block $leaves $::env(CLOCK_WIRES_DIR)/revision.txt
set handle [open $::env(CLOCK_WIRES_DIR)/leaves.txt w]
puts $handle [join $leaves "\n"]
close $handle
puts "Leaves that new cells join, routed again: [llength $leaves] [join $leaves { }]"
