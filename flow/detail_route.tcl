# Detailed route

source flow/common.tcl
open_stage 11_global_route.odb
read_guides $build_dir/11_global_route.guide

# Bound the router's rounds, from the command line if asked
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_iterations $::env(ROUTE_ITERATIONS)
}

# Route on the guides, M2 to M7
# M1 serves only the cells' pins, as in the platform's own flow.
set_routing_layers -signal [join $route_layers -]
detailed_route -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

# Check antennas against the technology rules
check_antennas -report_file $report_dir/antenna.rpt

save_stage 12_route.odb
