include = ["signoff/malabo_ftr.limits.toml", "build/malabo_ftr_eco/frozen_except_signoff.toml"]
design = "eco/design.json"

# The patched RTL is the design, and the layout is the base's final database
# with the ECO applied to it
[files]
synth = "build/malabo_ftr_eco/1_synth.v"
odb = "build/malabo_ftr_eco/final.odb"
gds = "build/malabo_ftr_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/malabo_ftr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malabo_ftr_shift.sdc"]

# The kit's SRAM models OR each write into the old word, so the RTL's own
# plain-overwrite models stand in for them.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Macros, cells, clock tree and the grid's upper layers as the base left
# them. flow/eco_except.tcl writes this table's except list into
# build/malabo_ftr_eco/frozen_except_signoff.toml, included above: the cells
# that the ECO's edit adds as clock sinks or removes or moves, and the base
# cells that the route fix or route clean stage sized and moved.
[frozen]
start = "build/malabo_ftr/final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["V7", "M8", "V8", "M9"]
reason = "compared with the base's final database: every base cell and macro in its place and none removed (placement), the clock tree's cells, places and sinks (clock_tree), the pins' shapes and order, the outline, the ports, and every wire and via on V7, M8, V8 and M9, which carry only the power grid; excepted are the ECO round's own edits, as its stages list them: the three new ZERO_MODES flops, sinks added to existing core_clk leaves, the base cells that the edit removes from the changed logic cones or moves, and the base cells that the route fix or route clean stage sized up and legalized off their place (every other cell locked); a base cell that moved without being sized, or a macro, is not excepted. The grid on M1 to V6 shares its layers with signal wires, which the ECO routes anew, and is compared by make check-eco-grid; the wires and vias of every clock net, which keep the base's but for the leaves that the new flops join, are compared with the base's by make check-eco-clock-wires"

# At most 300 standard cells added or moved
[[goal]]
figure = "eco_cells_added_and_moved"
value = "cells_added + cells_moved"
max = 300

# Scan muxes, chain stitching and the test enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with scan_out tied low; flops are swapped to scan flops and stitched into chains after placement"

# SEQ is taken like NONSEQ, so the slave reads only htrans[1]
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave takes SEQ like NONSEQ, as the interface document's AHB-Lite section states, so htrans[0] carries nothing it uses"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously at its reset_synchronizer and is released on its own clock"

# Bridge handshake and each domain's view of the other's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request_q*", "u_register_bridge.acknowledge_q*", "u_core_reset.pipeline_q[1]*", "u_fabric_reset.pipeline_q[1]*"]
reason = "the four-phase request and acknowledge flags and the two synchronized resets each cross through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.held_address_q*", "u_register_bridge.held_write_data_q*", "u_register_bridge.held_write_q*"]
reason = "held while the request is up, and taken by the core only once its synchronized request is set"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.response_read_data_q*", "u_register_bridge.response_error_q*"]
reason = "loaded while the acknowledge is low, and read by the fabric only once its synchronized acknowledge is set"

# Scan shift check on the revision, shown failing on two swapped scan inputs
[[fault]]
name = "eco_swapped_scan_inputs"
build = "env CHECK_ODB=build/malabo_ftr_eco/final.odb FAULT_ODB=build/malabo_ftr_eco/final.odb SCAN_ORDER=build/malabo_ftr_eco/reports/scan_order.txt openroad -no_init -no_splash -exit tests/faults/swap_scan_inputs.tcl"
command = "make check-eco-scan-shift"
says = "FAIL chain 3: pattern back after"
needs = ["build/malabo_ftr_eco/final.odb", "build/malabo_ftr_eco/reports/scan_chains.txt", "build/malabo_ftr_eco/reports/scan_order.txt"]

# Power over the sustained workload's frame, and grid feed points at the
# bumps as the power grid stage writes them
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 5.000, 8.240],
    ["M9", 5.000, 14.240],
    ["M9", 5.000, 20.240],
    ["M9", 43.400, 8.240],
    ["M9", 43.400, 14.240],
    ["M9", 43.400, 20.240],
    ["M9", 53.000, 8.240],
    ["M9", 53.000, 14.240],
    ["M9", 53.000, 20.240],
    ["M9", 81.800, 8.240],
    ["M9", 81.800, 14.240],
    ["M9", 81.800, 20.240],
    ["M9", 91.400, 8.240],
    ["M9", 91.400, 14.240],
    ["M9", 91.400, 20.240],
    ["M9", 120.200, 8.240],
    ["M9", 120.200, 14.240],
    ["M9", 120.200, 20.240],
    ["M9", 129.800, 8.240],
    ["M9", 129.800, 14.240],
    ["M9", 129.800, 20.240],
    ["M9", 168.200, 8.240],
    ["M9", 168.200, 14.240],
    ["M9", 168.200, 20.240],
    ["M9", 206.600, 8.240],
    ["M9", 206.600, 14.240],
    ["M9", 206.600, 20.240],
    ["M9", 5.000, 48.240],
    ["M9", 5.000, 54.240],
    ["M9", 5.000, 60.240],
    ["M9", 43.400, 48.240],
    ["M9", 43.400, 54.240],
    ["M9", 43.400, 60.240],
    ["M9", 53.000, 48.240],
    ["M9", 53.000, 54.240],
    ["M9", 53.000, 60.240],
    ["M9", 81.800, 48.240],
    ["M9", 81.800, 54.240],
    ["M9", 81.800, 60.240],
    ["M9", 91.400, 48.240],
    ["M9", 91.400, 54.240],
    ["M9", 91.400, 60.240],
    ["M9", 120.200, 48.240],
    ["M9", 120.200, 54.240],
    ["M9", 120.200, 60.240],
    ["M9", 129.800, 48.240],
    ["M9", 129.800, 54.240],
    ["M9", 129.800, 60.240],
    ["M9", 168.200, 48.240],
    ["M9", 168.200, 54.240],
    ["M9", 168.200, 60.240],
    ["M9", 206.600, 48.240],
    ["M9", 206.600, 54.240],
    ["M9", 206.600, 60.240],
    ["M9", 5.000, 88.240],
    ["M9", 5.000, 94.240],
    ["M9", 5.000, 100.240],
    ["M9", 43.400, 88.240],
    ["M9", 43.400, 94.240],
    ["M9", 43.400, 100.240],
    ["M9", 53.000, 88.240],
    ["M9", 53.000, 94.240],
    ["M9", 53.000, 100.240],
    ["M9", 81.800, 88.240],
    ["M9", 81.800, 94.240],
    ["M9", 81.800, 100.240],
    ["M9", 91.400, 88.240],
    ["M9", 91.400, 94.240],
    ["M9", 91.400, 100.240],
    ["M9", 120.200, 88.240],
    ["M9", 120.200, 94.240],
    ["M9", 120.200, 100.240],
    ["M9", 129.800, 88.240],
    ["M9", 129.800, 94.240],
    ["M9", 129.800, 100.240],
    ["M9", 168.200, 88.240],
    ["M9", 168.200, 94.240],
    ["M9", 168.200, 100.240],
    ["M9", 206.600, 88.240],
    ["M9", 206.600, 94.240],
    ["M9", 206.600, 100.240],
    ["M9", 5.000, 128.240],
    ["M9", 5.000, 134.240],
    ["M9", 5.000, 140.240],
    ["M9", 43.400, 128.240],
    ["M9", 43.400, 134.240],
    ["M9", 43.400, 140.240],
    ["M9", 53.000, 128.240],
    ["M9", 53.000, 134.240],
    ["M9", 53.000, 140.240],
    ["M9", 81.800, 128.240],
    ["M9", 81.800, 134.240],
    ["M9", 81.800, 140.240],
    ["M9", 91.400, 128.240],
    ["M9", 91.400, 134.240],
    ["M9", 91.400, 140.240],
    ["M9", 120.200, 128.240],
    ["M9", 120.200, 134.240],
    ["M9", 120.200, 140.240],
    ["M9", 129.800, 128.240],
    ["M9", 129.800, 134.240],
    ["M9", 129.800, 140.240],
    ["M9", 168.200, 128.240],
    ["M9", 168.200, 134.240],
    ["M9", 168.200, 140.240],
    ["M9", 206.600, 128.240],
    ["M9", 206.600, 134.240],
    ["M9", 206.600, 140.240],
]
sources.VSS = [
    ["M9", 27.000, 28.240],
    ["M9", 27.000, 34.240],
    ["M9", 27.000, 40.240],
    ["M9", 65.400, 28.240],
    ["M9", 65.400, 34.240],
    ["M9", 65.400, 40.240],
    ["M9", 103.800, 28.240],
    ["M9", 103.800, 34.240],
    ["M9", 103.800, 40.240],
    ["M9", 113.400, 28.240],
    ["M9", 113.400, 34.240],
    ["M9", 113.400, 40.240],
    ["M9", 142.200, 28.240],
    ["M9", 142.200, 34.240],
    ["M9", 142.200, 40.240],
    ["M9", 151.800, 28.240],
    ["M9", 151.800, 34.240],
    ["M9", 151.800, 40.240],
    ["M9", 180.600, 28.240],
    ["M9", 180.600, 34.240],
    ["M9", 180.600, 40.240],
    ["M9", 190.200, 28.240],
    ["M9", 190.200, 34.240],
    ["M9", 190.200, 40.240],
    ["M9", 219.000, 28.240],
    ["M9", 219.000, 34.240],
    ["M9", 219.000, 40.240],
    ["M9", 228.600, 28.240],
    ["M9", 228.600, 34.240],
    ["M9", 228.600, 40.240],
    ["M9", 27.000, 68.240],
    ["M9", 27.000, 74.240],
    ["M9", 27.000, 80.240],
    ["M9", 65.400, 68.240],
    ["M9", 65.400, 74.240],
    ["M9", 65.400, 80.240],
    ["M9", 103.800, 68.240],
    ["M9", 103.800, 74.240],
    ["M9", 103.800, 80.240],
    ["M9", 113.400, 68.240],
    ["M9", 113.400, 74.240],
    ["M9", 113.400, 80.240],
    ["M9", 142.200, 68.240],
    ["M9", 142.200, 74.240],
    ["M9", 142.200, 80.240],
    ["M9", 151.800, 68.240],
    ["M9", 151.800, 74.240],
    ["M9", 151.800, 80.240],
    ["M9", 180.600, 68.240],
    ["M9", 180.600, 74.240],
    ["M9", 180.600, 80.240],
    ["M9", 190.200, 68.240],
    ["M9", 190.200, 74.240],
    ["M9", 190.200, 80.240],
    ["M9", 219.000, 68.240],
    ["M9", 219.000, 74.240],
    ["M9", 219.000, 80.240],
    ["M9", 228.600, 68.240],
    ["M9", 228.600, 74.240],
    ["M9", 228.600, 80.240],
    ["M9", 27.000, 108.240],
    ["M9", 27.000, 114.240],
    ["M9", 27.000, 120.240],
    ["M9", 65.400, 108.240],
    ["M9", 65.400, 114.240],
    ["M9", 65.400, 120.240],
    ["M9", 103.800, 108.240],
    ["M9", 103.800, 114.240],
    ["M9", 103.800, 120.240],
    ["M9", 113.400, 108.240],
    ["M9", 113.400, 114.240],
    ["M9", 113.400, 120.240],
    ["M9", 142.200, 108.240],
    ["M9", 142.200, 114.240],
    ["M9", 142.200, 120.240],
    ["M9", 151.800, 108.240],
    ["M9", 151.800, 114.240],
    ["M9", 151.800, 120.240],
    ["M9", 180.600, 108.240],
    ["M9", 180.600, 114.240],
    ["M9", 180.600, 120.240],
    ["M9", 190.200, 108.240],
    ["M9", 190.200, 114.240],
    ["M9", 190.200, 120.240],
    ["M9", 219.000, 108.240],
    ["M9", 219.000, 114.240],
    ["M9", 219.000, 120.240],
    ["M9", 228.600, 108.240],
    ["M9", 228.600, 114.240],
    ["M9", 228.600, 120.240],
    ["M9", 27.000, 148.240],
    ["M9", 27.000, 154.240],
    ["M9", 27.000, 160.240],
    ["M9", 65.400, 148.240],
    ["M9", 65.400, 154.240],
    ["M9", 65.400, 160.240],
    ["M9", 103.800, 148.240],
    ["M9", 103.800, 154.240],
    ["M9", 103.800, 160.240],
    ["M9", 113.400, 148.240],
    ["M9", 113.400, 154.240],
    ["M9", 113.400, 160.240],
    ["M9", 142.200, 148.240],
    ["M9", 142.200, 154.240],
    ["M9", 142.200, 160.240],
    ["M9", 151.800, 148.240],
    ["M9", 151.800, 154.240],
    ["M9", 151.800, 160.240],
    ["M9", 180.600, 148.240],
    ["M9", 180.600, 154.240],
    ["M9", 180.600, 160.240],
    ["M9", 190.200, 148.240],
    ["M9", 190.200, 154.240],
    ["M9", 190.200, 160.240],
    ["M9", 219.000, 148.240],
    ["M9", 219.000, 154.240],
    ["M9", 219.000, 160.240],
    ["M9", 228.600, 148.240],
    ["M9", 228.600, 154.240],
    ["M9", 228.600, 160.240],
]
