# The except list of the ECO revision's [frozen] table
#
# The table keeps the base's placement: no base cell may move or go. The
# ECO's edit lists its own changes to base cells in frozen_except.toml (new
# flops, removed and moved cells). The route fix, route clean and route hold
# stages that follow the ECO's route may size a cell up and legalize it with
# every other cell locked; a larger cell that no longer fits in its place
# then moves by a site or a row. Those cells are the round's own edits too.
# This script compares the route as the ECO route left it (12_route_raw.odb)
# with the route after those stages (12_route_hold.odb), and lists each base
# cell whose master changed and which moved between them. A base cell that moved
# without a new master, or a macro, is not listed, so the sign-off's
# placement comparison still fails on it. It writes frozen_except_signoff.toml,
# which the revision's sign-off configuration includes.

set eco_build $::env(ECO_BUILD)
set eco_base $::env(ECO_BASE)

proc open_block {path} {
    if {![file exists $path]} {
        error "$path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc places {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
        dict set result [$inst getName] [list [$inst getLocation] [$inst getOrient] \
            [[$inst getMaster] getName] [[$inst getMaster] isBlock]]
    }
    return $result
}

# The edit's own list, one TOML line: except = ["name", ...]
set edit_file $eco_build/frozen_except.toml
if {![file exists $edit_file]} {
    error "$edit_file does not exist: the ECO's edit has not run"
}
set handle [open $edit_file]
set text [read $handle]
close $handle
if {![regexp -line {^except = \[(.*)\]$} $text -> body]} {
    error "$edit_file has no line 'except = \[...\]'"
}
set edit_names {}
foreach {whole name} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $body] {
    lappend edit_names [string map {\\\\ \\ \\\" \"} $name]
}
if {[string trim [regsub -all {"((?:[^"\\]|\\.)*)"|,|\s} $body ""]] ne ""} {
    error "$edit_file: the except line holds more than quoted names"
}

set base [places [open_block $eco_base]]
set routed [places [open_block $eco_build/12_route_raw.odb]]
set cleaned [places [open_block $eco_build/12_route_hold.odb]]

# Base cells that a stage after the route sized and moved
set resized_moved {}
set moved_unsized {}
dict for {name place} $cleaned {
    if {![dict exists $base $name] || ![dict exists $routed $name]} {
        continue
    }
    lassign [dict get $routed $name] location orient master
    lassign $place new_location new_orient new_master is_block
    if {$location eq $new_location && $orient eq $new_orient} {
        continue
    }
    if {$master ne $new_master && !$is_block} {
        lappend resized_moved $name
        puts "Sized and moved after the route: $name, $master at $location to $new_master at $new_location"
    } else {
        lappend moved_unsized $name
        puts "Moved after the route without a new master: $name at $location to $new_location (not excepted)"
    }
}

proc toml_strings {names} {
    set quoted {}
    foreach name [lsort -unique $names] {
        lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
    }
    return "\[[join $quoted {, }]\]"
}
set out $eco_build/frozen_except_signoff.toml
set handle [open $out.partial w]
puts $handle "# Written by flow/eco_except.tcl: the edit's list (frozen_except.toml,"
puts $handle "# [llength $edit_names] names) and the base cells that the route fix, route clean or"
puts $handle "# route hold stage sized and moved ([llength $resized_moved]); signoff/malabo_ftr_eco.toml includes it"
puts $handle "\[frozen\]"
puts $handle "except = [toml_strings [concat $edit_names $resized_moved]]"
close $handle
file rename -force $out.partial $out
puts "Wrote $out: [llength $edit_names] from the edit, [llength $resized_moved] sized and moved after the route, [llength $moved_unsized] moved without a new master (left to fail)"
