# Detailed route

source flow/common.tcl
open_stage 11_global_route.odb
read_guides $build_dir/11_global_route.guide

# Route on the guides, M2 to M7
# M1 serves only the cells' pins, as in the platform's own flow.
set_thread_count $threads
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
    -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt -save_guide_updates -verbose 1

# Check antennas against the technology rules
check_antennas -report_file $report_dir/antenna.rpt

save_stage 12_route.odb
