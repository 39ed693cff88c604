# Detailed route

source flow/common.tcl
open_stage 11_global_route.odb
read_guides $build_dir/11_global_route.guide

# Bound the router's rounds, from the command line if asked
set rounds [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : $route_rounds}]
set route_options [list -droute_end_iter $rounds]

# Route on the guides, M2 to M7
# M1 serves only the cells' pins, as in the platform's own flow.
set_routing_layers -signal [join $route_layers -]
file delete -force $report_dir/route_drc.rpt
detailed_route {*}$route_options -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

# Count the markers that the router left
proc route_markers {report} {
    if {![file exists $report]} {
        error "the router wrote no marker report $report"
    }
    set handle [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $markers
}
set markers [route_markers $report_dir/route_drc.rpt]
puts "The detailed route left $markers markers after round $rounds"

# Repair antennas and route again, a few rounds at most
# Diodes are added only to a route without markers. On a crowded route that
# has not converged they land among the markers, and every repair costs the
# router another round over them.
set antenna_rounds 0
while {$markers == 0 && [check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -droute_end_iter $antenna_route_rounds -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1
    set markers [route_markers $report_dir/route_drc.rpt]
    incr antenna_rounds
}
puts "Antenna repair took $antenna_rounds rounds"
check_antennas -report_file $report_dir/antenna.rpt

# The route fix stage reads this route and writes 12_route.odb
save_stage 12_route_raw.odb
