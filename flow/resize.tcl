# Electrical and timing repair after global placement

source flow/common.tcl
open_stage 6_global_place.odb

# Give each load of a tie cell a tie cell of its own
repair_ties

# Repair slew, capacitance and fanout, with the flow's own fanout limit
set_max_fanout $place_max_fanout [current_design]
estimate_parasitics -placement
repair_design -verbose

# Repair setup on the estimated wires
repair_timing -setup -verbose -repair_tns 100 -max_passes $setup_repair_passes
connect_supplies
report_design_area

save_stage 7_resize.odb
