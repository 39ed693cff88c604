# Global route

source flow/common.tcl
read_corner_libraries
read_db $build_dir/10_cts.odb
set ::clock_tree_built 1
read_constraints constraints/malabo_ftr_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Take the tree's non-default rule off the clock nets
# With the rule, the router gave it up on three clock roots at a time, each
# after another ten rounds against overflow, and had not finished after 22 minutes.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Took the non-default rule off $ndr_nets clock nets"

# Hold back part of every signal layer for the detailed router
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route around the M7 keep-out stripes
# The stripes are routing blockages in the database, so the router keeps them
# free. Its extra iterations against overflow took up to 80 s each at this
# size, so they are bounded and what overflow remains is reported. The most
# critical nets go first and onto the less resistive upper layers, because
# the bank read nets otherwise ran 250 um on M2 and M3.
global_route -congestion_report_file $report_dir/congestion_first.rpt -congestion_iterations $congestion_iterations \
    -resistance_aware -critical_nets_percentage $critical_nets -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners global_route_first

# Free scan_en while repairing, as after the tree
unset_case_analysis [get_ports scan_en]

# Repair slew and capacitance on the global route's wires, with a margin
# On rel-4's tree with the after-tree margin, 18 pins were over the slew limit
# on these wires, among them the loads of g_lane[1].u_lane/net9232 (70 loads,
# 321 ps here, 154 ps on the placed wires and 351 ps routed in run rel-4).
# This repair took 47 s and 8 buffers in 7 nets and left none (run gr-1). In
# run route-6, before the floorplan and grid were reworked, it took over 40
# minutes for 81,852 nets.
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin -verbose

# Repair setup, then hold with a margin, at both corners
# The inputs get port_hold_margin more: run rel-5's route took the slope
# inputs from +10.1 ps here to -14.5 ps at FF in sign-off.
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -verbose
repair_hold_with_port_margin
file delete -force $report_dir/congestion.rpt
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt -allow_congestion

# Leave a congestion report even for a route without congestion
# The router writes the file only when some edge overflows, and the
# congestion picture reads it.
if {![file exists $report_dir/congestion.rpt]} {
    set report [open $report_dir/congestion.rpt w]
    puts $report "no congested edges"
    close $report
}
set_case_analysis 0 [get_ports scan_en]

# Time with the routed wires at both corners
connect_supplies
check_placement -verbose
estimate_parasitics -global_routing
report_corners global_route

# Write the guides and a DEF for the congestion picture
write_guides $build_dir/11_global_route.guide
write_def $build_dir/11_global_route.def

save_stage 11_global_route.odb
