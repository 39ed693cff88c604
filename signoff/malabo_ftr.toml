include = "signoff/malabo_ftr.limits.toml"
design = "design.json"

[files]
synth = "build/malabo_ftr/1_synth.v"
odb = "build/malabo_ftr/final.odb"
gds = "build/malabo_ftr/final.gds"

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

# Scan muxes, chain stitching and the test enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with scan_out tied low; flops are swapped to scan flops and stitched into chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously at its reset_synchronizer and is released on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight to its domain, and the tester holds both resets inactive through shift"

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

# Floorplan check, shown failing on a rotated bank
[[fault]]
name = "rotated_bank"
build = "openroad -no_init -no_splash -exit tests/faults/rotate_bank.tcl"
command = "make check-floorplan"
says = "FAIL  orientation"
needs = ["build/malabo_ftr/8_place.odb"]

# Power over the sustained workload's frame, and grid feed points at the
# bumps as the power grid stage writes them
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
    ["M9", 3.390, 7.970],
    ["M9", 3.390, 13.970],
    ["M9", 3.390, 19.970],
    ["M9", 4.950, 7.970],
    ["M9", 4.950, 13.970],
    ["M9", 4.950, 19.970],
    ["M9", 8.890, 7.970],
    ["M9", 8.890, 13.970],
    ["M9", 8.890, 19.970],
    ["M9", 12.990, 7.970],
    ["M9", 12.990, 13.970],
    ["M9", 12.990, 19.970],
    ["M9", 41.790, 7.970],
    ["M9", 41.790, 13.970],
    ["M9", 41.790, 19.970],
    ["M9", 43.350, 7.970],
    ["M9", 43.350, 13.970],
    ["M9", 43.350, 19.970],
    ["M9", 47.290, 7.970],
    ["M9", 47.290, 13.970],
    ["M9", 47.290, 19.970],
    ["M9", 51.390, 7.970],
    ["M9", 51.390, 13.970],
    ["M9", 51.390, 19.970],
    ["M9", 52.950, 7.970],
    ["M9", 52.950, 13.970],
    ["M9", 52.950, 19.970],
    ["M9", 80.190, 7.970],
    ["M9", 80.190, 13.970],
    ["M9", 80.190, 19.970],
    ["M9", 81.750, 7.970],
    ["M9", 81.750, 13.970],
    ["M9", 81.750, 19.970],
    ["M9", 85.690, 7.970],
    ["M9", 85.690, 13.970],
    ["M9", 85.690, 19.970],
    ["M9", 89.790, 7.970],
    ["M9", 89.790, 13.970],
    ["M9", 89.790, 19.970],
    ["M9", 91.350, 7.970],
    ["M9", 91.350, 13.970],
    ["M9", 91.350, 19.970],
    ["M9", 120.150, 7.970],
    ["M9", 120.150, 13.970],
    ["M9", 120.150, 19.970],
    ["M9", 124.090, 7.970],
    ["M9", 124.090, 13.970],
    ["M9", 124.090, 19.970],
    ["M9", 128.190, 7.970],
    ["M9", 128.190, 13.970],
    ["M9", 128.190, 19.970],
    ["M9", 129.750, 7.970],
    ["M9", 129.750, 13.970],
    ["M9", 129.750, 19.970],
    ["M9", 133.690, 7.970],
    ["M9", 133.690, 13.970],
    ["M9", 133.690, 19.970],
    ["M9", 162.490, 7.970],
    ["M9", 162.490, 13.970],
    ["M9", 162.490, 19.970],
    ["M9", 166.590, 7.970],
    ["M9", 166.590, 13.970],
    ["M9", 166.590, 19.970],
    ["M9", 168.150, 7.970],
    ["M9", 168.150, 13.970],
    ["M9", 168.150, 19.970],
    ["M9", 172.090, 7.970],
    ["M9", 172.090, 13.970],
    ["M9", 172.090, 19.970],
    ["M9", 200.890, 7.970],
    ["M9", 200.890, 13.970],
    ["M9", 200.890, 19.970],
    ["M9", 204.990, 7.970],
    ["M9", 204.990, 13.970],
    ["M9", 204.990, 19.970],
    ["M9", 206.550, 7.970],
    ["M9", 206.550, 13.970],
    ["M9", 206.550, 19.970],
    ["M9", 210.490, 7.970],
    ["M9", 210.490, 13.970],
    ["M9", 210.490, 19.970],
    ["M9", 3.390, 47.970],
    ["M9", 3.390, 53.970],
    ["M9", 3.390, 59.970],
    ["M9", 4.950, 47.970],
    ["M9", 4.950, 53.970],
    ["M9", 4.950, 59.970],
    ["M9", 8.890, 47.970],
    ["M9", 8.890, 53.970],
    ["M9", 8.890, 59.970],
    ["M9", 12.990, 47.970],
    ["M9", 12.990, 53.970],
    ["M9", 12.990, 59.970],
    ["M9", 41.790, 47.970],
    ["M9", 41.790, 53.970],
    ["M9", 41.790, 59.970],
    ["M9", 43.350, 47.970],
    ["M9", 43.350, 53.970],
    ["M9", 43.350, 59.970],
    ["M9", 47.290, 47.970],
    ["M9", 47.290, 53.970],
    ["M9", 47.290, 59.970],
    ["M9", 51.390, 47.970],
    ["M9", 51.390, 53.970],
    ["M9", 51.390, 59.970],
    ["M9", 52.950, 47.970],
    ["M9", 52.950, 53.970],
    ["M9", 52.950, 59.970],
    ["M9", 80.190, 47.970],
    ["M9", 80.190, 53.970],
    ["M9", 80.190, 59.970],
    ["M9", 81.750, 47.970],
    ["M9", 81.750, 53.970],
    ["M9", 81.750, 59.970],
    ["M9", 85.690, 47.970],
    ["M9", 85.690, 53.970],
    ["M9", 85.690, 59.970],
    ["M9", 89.790, 47.970],
    ["M9", 89.790, 53.970],
    ["M9", 89.790, 59.970],
    ["M9", 91.350, 47.970],
    ["M9", 91.350, 53.970],
    ["M9", 91.350, 59.970],
    ["M9", 120.150, 47.970],
    ["M9", 120.150, 53.970],
    ["M9", 120.150, 59.970],
    ["M9", 124.090, 47.970],
    ["M9", 124.090, 53.970],
    ["M9", 124.090, 59.970],
    ["M9", 128.190, 47.970],
    ["M9", 128.190, 53.970],
    ["M9", 128.190, 59.970],
    ["M9", 129.750, 47.970],
    ["M9", 129.750, 53.970],
    ["M9", 129.750, 59.970],
    ["M9", 133.690, 47.970],
    ["M9", 133.690, 53.970],
    ["M9", 133.690, 59.970],
    ["M9", 162.490, 47.970],
    ["M9", 162.490, 53.970],
    ["M9", 162.490, 59.970],
    ["M9", 166.590, 47.970],
    ["M9", 166.590, 53.970],
    ["M9", 166.590, 59.970],
    ["M9", 168.150, 47.970],
    ["M9", 168.150, 53.970],
    ["M9", 168.150, 59.970],
    ["M9", 172.090, 47.970],
    ["M9", 172.090, 53.970],
    ["M9", 172.090, 59.970],
    ["M9", 200.890, 47.970],
    ["M9", 200.890, 53.970],
    ["M9", 200.890, 59.970],
    ["M9", 204.990, 47.970],
    ["M9", 204.990, 53.970],
    ["M9", 204.990, 59.970],
    ["M9", 206.550, 47.970],
    ["M9", 206.550, 53.970],
    ["M9", 206.550, 59.970],
    ["M9", 210.490, 47.970],
    ["M9", 210.490, 53.970],
    ["M9", 210.490, 59.970],
    ["M9", 3.390, 87.970],
    ["M9", 3.390, 93.970],
    ["M9", 3.390, 99.970],
    ["M9", 4.950, 87.970],
    ["M9", 4.950, 93.970],
    ["M9", 4.950, 99.970],
    ["M9", 8.890, 87.970],
    ["M9", 8.890, 93.970],
    ["M9", 8.890, 99.970],
    ["M9", 12.990, 87.970],
    ["M9", 12.990, 93.970],
    ["M9", 12.990, 99.970],
    ["M9", 41.790, 87.970],
    ["M9", 41.790, 93.970],
    ["M9", 41.790, 99.970],
    ["M9", 43.350, 87.970],
    ["M9", 43.350, 93.970],
    ["M9", 43.350, 99.970],
    ["M9", 47.290, 87.970],
    ["M9", 47.290, 93.970],
    ["M9", 47.290, 99.970],
    ["M9", 51.390, 87.970],
    ["M9", 51.390, 93.970],
    ["M9", 51.390, 99.970],
    ["M9", 52.950, 87.970],
    ["M9", 52.950, 93.970],
    ["M9", 52.950, 99.970],
    ["M9", 80.190, 87.970],
    ["M9", 80.190, 93.970],
    ["M9", 80.190, 99.970],
    ["M9", 81.750, 87.970],
    ["M9", 81.750, 93.970],
    ["M9", 81.750, 99.970],
    ["M9", 85.690, 87.970],
    ["M9", 85.690, 93.970],
    ["M9", 85.690, 99.970],
    ["M9", 89.790, 87.970],
    ["M9", 89.790, 93.970],
    ["M9", 89.790, 99.970],
    ["M9", 91.350, 87.970],
    ["M9", 91.350, 93.970],
    ["M9", 91.350, 99.970],
    ["M9", 120.150, 87.970],
    ["M9", 120.150, 93.970],
    ["M9", 120.150, 99.970],
    ["M9", 124.090, 87.970],
    ["M9", 124.090, 93.970],
    ["M9", 124.090, 99.970],
    ["M9", 128.190, 87.970],
    ["M9", 128.190, 93.970],
    ["M9", 128.190, 99.970],
    ["M9", 129.750, 87.970],
    ["M9", 129.750, 93.970],
    ["M9", 129.750, 99.970],
    ["M9", 133.690, 87.970],
    ["M9", 133.690, 93.970],
    ["M9", 133.690, 99.970],
    ["M9", 162.490, 87.970],
    ["M9", 162.490, 93.970],
    ["M9", 162.490, 99.970],
    ["M9", 166.590, 87.970],
    ["M9", 166.590, 93.970],
    ["M9", 166.590, 99.970],
    ["M9", 168.150, 87.970],
    ["M9", 168.150, 93.970],
    ["M9", 168.150, 99.970],
    ["M9", 172.090, 87.970],
    ["M9", 172.090, 93.970],
    ["M9", 172.090, 99.970],
    ["M9", 200.890, 87.970],
    ["M9", 200.890, 93.970],
    ["M9", 200.890, 99.970],
    ["M9", 204.990, 87.970],
    ["M9", 204.990, 93.970],
    ["M9", 204.990, 99.970],
    ["M9", 206.550, 87.970],
    ["M9", 206.550, 93.970],
    ["M9", 206.550, 99.970],
    ["M9", 210.490, 87.970],
    ["M9", 210.490, 93.970],
    ["M9", 210.490, 99.970],
    ["M9", 3.390, 127.970],
    ["M9", 3.390, 133.970],
    ["M9", 3.390, 139.970],
    ["M9", 4.950, 127.970],
    ["M9", 4.950, 133.970],
    ["M9", 4.950, 139.970],
    ["M9", 8.890, 127.970],
    ["M9", 8.890, 133.970],
    ["M9", 8.890, 139.970],
    ["M9", 12.990, 127.970],
    ["M9", 12.990, 133.970],
    ["M9", 12.990, 139.970],
    ["M9", 41.790, 127.970],
    ["M9", 41.790, 133.970],
    ["M9", 41.790, 139.970],
    ["M9", 43.350, 127.970],
    ["M9", 43.350, 133.970],
    ["M9", 43.350, 139.970],
    ["M9", 47.290, 127.970],
    ["M9", 47.290, 133.970],
    ["M9", 47.290, 139.970],
    ["M9", 51.390, 127.970],
    ["M9", 51.390, 133.970],
    ["M9", 51.390, 139.970],
    ["M9", 52.950, 127.970],
    ["M9", 52.950, 133.970],
    ["M9", 52.950, 139.970],
    ["M9", 80.190, 127.970],
    ["M9", 80.190, 133.970],
    ["M9", 80.190, 139.970],
    ["M9", 81.750, 127.970],
    ["M9", 81.750, 133.970],
    ["M9", 81.750, 139.970],
    ["M9", 85.690, 127.970],
    ["M9", 85.690, 133.970],
    ["M9", 85.690, 139.970],
    ["M9", 89.790, 127.970],
    ["M9", 89.790, 133.970],
    ["M9", 89.790, 139.970],
    ["M9", 91.350, 127.970],
    ["M9", 91.350, 133.970],
    ["M9", 91.350, 139.970],
    ["M9", 120.150, 127.970],
    ["M9", 120.150, 133.970],
    ["M9", 120.150, 139.970],
    ["M9", 124.090, 127.970],
    ["M9", 124.090, 133.970],
    ["M9", 124.090, 139.970],
    ["M9", 128.190, 127.970],
    ["M9", 128.190, 133.970],
    ["M9", 128.190, 139.970],
    ["M9", 129.750, 127.970],
    ["M9", 129.750, 133.970],
    ["M9", 129.750, 139.970],
    ["M9", 133.690, 127.970],
    ["M9", 133.690, 133.970],
    ["M9", 133.690, 139.970],
    ["M9", 162.490, 127.970],
    ["M9", 162.490, 133.970],
    ["M9", 162.490, 139.970],
    ["M9", 166.590, 127.970],
    ["M9", 166.590, 133.970],
    ["M9", 166.590, 139.970],
    ["M9", 168.150, 127.970],
    ["M9", 168.150, 133.970],
    ["M9", 168.150, 139.970],
    ["M9", 172.090, 127.970],
    ["M9", 172.090, 133.970],
    ["M9", 172.090, 139.970],
    ["M9", 200.890, 127.970],
    ["M9", 200.890, 133.970],
    ["M9", 200.890, 139.970],
    ["M9", 204.990, 127.970],
    ["M9", 204.990, 133.970],
    ["M9", 204.990, 139.970],
    ["M9", 206.550, 127.970],
    ["M9", 206.550, 133.970],
    ["M9", 206.550, 139.970],
    ["M9", 210.490, 127.970],
    ["M9", 210.490, 133.970],
    ["M9", 210.490, 139.970],
]
sources.VSS = [
    ["M9", 18.830, 27.970],
    ["M9", 18.830, 33.970],
    ["M9", 18.830, 39.970],
    ["M9", 22.930, 27.970],
    ["M9", 22.930, 33.970],
    ["M9", 22.930, 39.970],
    ["M9", 25.550, 27.970],
    ["M9", 25.550, 33.970],
    ["M9", 25.550, 39.970],
    ["M9", 28.430, 27.970],
    ["M9", 28.430, 33.970],
    ["M9", 28.430, 39.970],
    ["M9", 32.530, 27.970],
    ["M9", 32.530, 33.970],
    ["M9", 32.530, 39.970],
    ["M9", 61.330, 27.970],
    ["M9", 61.330, 33.970],
    ["M9", 61.330, 39.970],
    ["M9", 63.950, 27.970],
    ["M9", 63.950, 33.970],
    ["M9", 63.950, 39.970],
    ["M9", 66.830, 27.970],
    ["M9", 66.830, 33.970],
    ["M9", 66.830, 39.970],
    ["M9", 70.930, 27.970],
    ["M9", 70.930, 33.970],
    ["M9", 70.930, 39.970],
    ["M9", 73.550, 27.970],
    ["M9", 73.550, 33.970],
    ["M9", 73.550, 39.970],
    ["M9", 99.730, 27.970],
    ["M9", 99.730, 33.970],
    ["M9", 99.730, 39.970],
    ["M9", 102.350, 27.970],
    ["M9", 102.350, 33.970],
    ["M9", 102.350, 39.970],
    ["M9", 105.230, 27.970],
    ["M9", 105.230, 33.970],
    ["M9", 105.230, 39.970],
    ["M9", 109.330, 27.970],
    ["M9", 109.330, 33.970],
    ["M9", 109.330, 39.970],
    ["M9", 111.950, 27.970],
    ["M9", 111.950, 33.970],
    ["M9", 111.950, 39.970],
    ["M9", 140.750, 27.970],
    ["M9", 140.750, 33.970],
    ["M9", 140.750, 39.970],
    ["M9", 143.630, 27.970],
    ["M9", 143.630, 33.970],
    ["M9", 143.630, 39.970],
    ["M9", 147.730, 27.970],
    ["M9", 147.730, 33.970],
    ["M9", 147.730, 39.970],
    ["M9", 150.350, 27.970],
    ["M9", 150.350, 33.970],
    ["M9", 150.350, 39.970],
    ["M9", 153.230, 27.970],
    ["M9", 153.230, 33.970],
    ["M9", 153.230, 39.970],
    ["M9", 179.150, 27.970],
    ["M9", 179.150, 33.970],
    ["M9", 179.150, 39.970],
    ["M9", 182.030, 27.970],
    ["M9", 182.030, 33.970],
    ["M9", 182.030, 39.970],
    ["M9", 186.130, 27.970],
    ["M9", 186.130, 33.970],
    ["M9", 186.130, 39.970],
    ["M9", 188.750, 27.970],
    ["M9", 188.750, 33.970],
    ["M9", 188.750, 39.970],
    ["M9", 191.630, 27.970],
    ["M9", 191.630, 33.970],
    ["M9", 191.630, 39.970],
    ["M9", 220.430, 27.970],
    ["M9", 220.430, 33.970],
    ["M9", 220.430, 39.970],
    ["M9", 224.530, 27.970],
    ["M9", 224.530, 33.970],
    ["M9", 224.530, 39.970],
    ["M9", 227.150, 27.970],
    ["M9", 227.150, 33.970],
    ["M9", 227.150, 39.970],
    ["M9", 230.030, 27.970],
    ["M9", 230.030, 33.970],
    ["M9", 230.030, 39.970],
    ["M9", 18.830, 67.970],
    ["M9", 18.830, 73.970],
    ["M9", 18.830, 79.970],
    ["M9", 22.930, 67.970],
    ["M9", 22.930, 73.970],
    ["M9", 22.930, 79.970],
    ["M9", 25.550, 67.970],
    ["M9", 25.550, 73.970],
    ["M9", 25.550, 79.970],
    ["M9", 28.430, 67.970],
    ["M9", 28.430, 73.970],
    ["M9", 28.430, 79.970],
    ["M9", 32.530, 67.970],
    ["M9", 32.530, 73.970],
    ["M9", 32.530, 79.970],
    ["M9", 61.330, 67.970],
    ["M9", 61.330, 73.970],
    ["M9", 61.330, 79.970],
    ["M9", 63.950, 67.970],
    ["M9", 63.950, 73.970],
    ["M9", 63.950, 79.970],
    ["M9", 66.830, 67.970],
    ["M9", 66.830, 73.970],
    ["M9", 66.830, 79.970],
    ["M9", 70.930, 67.970],
    ["M9", 70.930, 73.970],
    ["M9", 70.930, 79.970],
    ["M9", 73.550, 67.970],
    ["M9", 73.550, 73.970],
    ["M9", 73.550, 79.970],
    ["M9", 99.730, 67.970],
    ["M9", 99.730, 73.970],
    ["M9", 99.730, 79.970],
    ["M9", 102.350, 67.970],
    ["M9", 102.350, 73.970],
    ["M9", 102.350, 79.970],
    ["M9", 105.230, 67.970],
    ["M9", 105.230, 73.970],
    ["M9", 105.230, 79.970],
    ["M9", 109.330, 67.970],
    ["M9", 109.330, 73.970],
    ["M9", 109.330, 79.970],
    ["M9", 111.950, 67.970],
    ["M9", 111.950, 73.970],
    ["M9", 111.950, 79.970],
    ["M9", 140.750, 67.970],
    ["M9", 140.750, 73.970],
    ["M9", 140.750, 79.970],
    ["M9", 143.630, 67.970],
    ["M9", 143.630, 73.970],
    ["M9", 143.630, 79.970],
    ["M9", 147.730, 67.970],
    ["M9", 147.730, 73.970],
    ["M9", 147.730, 79.970],
    ["M9", 150.350, 67.970],
    ["M9", 150.350, 73.970],
    ["M9", 150.350, 79.970],
    ["M9", 153.230, 67.970],
    ["M9", 153.230, 73.970],
    ["M9", 153.230, 79.970],
    ["M9", 179.150, 67.970],
    ["M9", 179.150, 73.970],
    ["M9", 179.150, 79.970],
    ["M9", 182.030, 67.970],
    ["M9", 182.030, 73.970],
    ["M9", 182.030, 79.970],
    ["M9", 186.130, 67.970],
    ["M9", 186.130, 73.970],
    ["M9", 186.130, 79.970],
    ["M9", 188.750, 67.970],
    ["M9", 188.750, 73.970],
    ["M9", 188.750, 79.970],
    ["M9", 191.630, 67.970],
    ["M9", 191.630, 73.970],
    ["M9", 191.630, 79.970],
    ["M9", 220.430, 67.970],
    ["M9", 220.430, 73.970],
    ["M9", 220.430, 79.970],
    ["M9", 224.530, 67.970],
    ["M9", 224.530, 73.970],
    ["M9", 224.530, 79.970],
    ["M9", 227.150, 67.970],
    ["M9", 227.150, 73.970],
    ["M9", 227.150, 79.970],
    ["M9", 230.030, 67.970],
    ["M9", 230.030, 73.970],
    ["M9", 230.030, 79.970],
    ["M9", 18.830, 107.970],
    ["M9", 18.830, 113.970],
    ["M9", 18.830, 119.970],
    ["M9", 22.930, 107.970],
    ["M9", 22.930, 113.970],
    ["M9", 22.930, 119.970],
    ["M9", 25.550, 107.970],
    ["M9", 25.550, 113.970],
    ["M9", 25.550, 119.970],
    ["M9", 28.430, 107.970],
    ["M9", 28.430, 113.970],
    ["M9", 28.430, 119.970],
    ["M9", 32.530, 107.970],
    ["M9", 32.530, 113.970],
    ["M9", 32.530, 119.970],
    ["M9", 61.330, 107.970],
    ["M9", 61.330, 113.970],
    ["M9", 61.330, 119.970],
    ["M9", 63.950, 107.970],
    ["M9", 63.950, 113.970],
    ["M9", 63.950, 119.970],
    ["M9", 66.830, 107.970],
    ["M9", 66.830, 113.970],
    ["M9", 66.830, 119.970],
    ["M9", 70.930, 107.970],
    ["M9", 70.930, 113.970],
    ["M9", 70.930, 119.970],
    ["M9", 73.550, 107.970],
    ["M9", 73.550, 113.970],
    ["M9", 73.550, 119.970],
    ["M9", 99.730, 107.970],
    ["M9", 99.730, 113.970],
    ["M9", 99.730, 119.970],
    ["M9", 102.350, 107.970],
    ["M9", 102.350, 113.970],
    ["M9", 102.350, 119.970],
    ["M9", 105.230, 107.970],
    ["M9", 105.230, 113.970],
    ["M9", 105.230, 119.970],
    ["M9", 109.330, 107.970],
    ["M9", 109.330, 113.970],
    ["M9", 109.330, 119.970],
    ["M9", 111.950, 107.970],
    ["M9", 111.950, 113.970],
    ["M9", 111.950, 119.970],
    ["M9", 140.750, 107.970],
    ["M9", 140.750, 113.970],
    ["M9", 140.750, 119.970],
    ["M9", 143.630, 107.970],
    ["M9", 143.630, 113.970],
    ["M9", 143.630, 119.970],
    ["M9", 147.730, 107.970],
    ["M9", 147.730, 113.970],
    ["M9", 147.730, 119.970],
    ["M9", 150.350, 107.970],
    ["M9", 150.350, 113.970],
    ["M9", 150.350, 119.970],
    ["M9", 153.230, 107.970],
    ["M9", 153.230, 113.970],
    ["M9", 153.230, 119.970],
    ["M9", 179.150, 107.970],
    ["M9", 179.150, 113.970],
    ["M9", 179.150, 119.970],
    ["M9", 182.030, 107.970],
    ["M9", 182.030, 113.970],
    ["M9", 182.030, 119.970],
    ["M9", 186.130, 107.970],
    ["M9", 186.130, 113.970],
    ["M9", 186.130, 119.970],
    ["M9", 188.750, 107.970],
    ["M9", 188.750, 113.970],
    ["M9", 188.750, 119.970],
    ["M9", 191.630, 107.970],
    ["M9", 191.630, 113.970],
    ["M9", 191.630, 119.970],
    ["M9", 220.430, 107.970],
    ["M9", 220.430, 113.970],
    ["M9", 220.430, 119.970],
    ["M9", 224.530, 107.970],
    ["M9", 224.530, 113.970],
    ["M9", 224.530, 119.970],
    ["M9", 227.150, 107.970],
    ["M9", 227.150, 113.970],
    ["M9", 227.150, 119.970],
    ["M9", 230.030, 107.970],
    ["M9", 230.030, 113.970],
    ["M9", 230.030, 119.970],
    ["M9", 18.830, 147.970],
    ["M9", 18.830, 153.970],
    ["M9", 18.830, 159.970],
    ["M9", 22.930, 147.970],
    ["M9", 22.930, 153.970],
    ["M9", 22.930, 159.970],
    ["M9", 25.550, 147.970],
    ["M9", 25.550, 153.970],
    ["M9", 25.550, 159.970],
    ["M9", 28.430, 147.970],
    ["M9", 28.430, 153.970],
    ["M9", 28.430, 159.970],
    ["M9", 32.530, 147.970],
    ["M9", 32.530, 153.970],
    ["M9", 32.530, 159.970],
    ["M9", 61.330, 147.970],
    ["M9", 61.330, 153.970],
    ["M9", 61.330, 159.970],
    ["M9", 63.950, 147.970],
    ["M9", 63.950, 153.970],
    ["M9", 63.950, 159.970],
    ["M9", 66.830, 147.970],
    ["M9", 66.830, 153.970],
    ["M9", 66.830, 159.970],
    ["M9", 70.930, 147.970],
    ["M9", 70.930, 153.970],
    ["M9", 70.930, 159.970],
    ["M9", 73.550, 147.970],
    ["M9", 73.550, 153.970],
    ["M9", 73.550, 159.970],
    ["M9", 99.730, 147.970],
    ["M9", 99.730, 153.970],
    ["M9", 99.730, 159.970],
    ["M9", 102.350, 147.970],
    ["M9", 102.350, 153.970],
    ["M9", 102.350, 159.970],
    ["M9", 105.230, 147.970],
    ["M9", 105.230, 153.970],
    ["M9", 105.230, 159.970],
    ["M9", 109.330, 147.970],
    ["M9", 109.330, 153.970],
    ["M9", 109.330, 159.970],
    ["M9", 111.950, 147.970],
    ["M9", 111.950, 153.970],
    ["M9", 111.950, 159.970],
    ["M9", 140.750, 147.970],
    ["M9", 140.750, 153.970],
    ["M9", 140.750, 159.970],
    ["M9", 143.630, 147.970],
    ["M9", 143.630, 153.970],
    ["M9", 143.630, 159.970],
    ["M9", 147.730, 147.970],
    ["M9", 147.730, 153.970],
    ["M9", 147.730, 159.970],
    ["M9", 150.350, 147.970],
    ["M9", 150.350, 153.970],
    ["M9", 150.350, 159.970],
    ["M9", 153.230, 147.970],
    ["M9", 153.230, 153.970],
    ["M9", 153.230, 159.970],
    ["M9", 179.150, 147.970],
    ["M9", 179.150, 153.970],
    ["M9", 179.150, 159.970],
    ["M9", 182.030, 147.970],
    ["M9", 182.030, 153.970],
    ["M9", 182.030, 159.970],
    ["M9", 186.130, 147.970],
    ["M9", 186.130, 153.970],
    ["M9", 186.130, 159.970],
    ["M9", 188.750, 147.970],
    ["M9", 188.750, 153.970],
    ["M9", 188.750, 159.970],
    ["M9", 191.630, 147.970],
    ["M9", 191.630, 153.970],
    ["M9", 191.630, 159.970],
    ["M9", 220.430, 147.970],
    ["M9", 220.430, 153.970],
    ["M9", 220.430, 159.970],
    ["M9", 224.530, 147.970],
    ["M9", 224.530, 153.970],
    ["M9", 224.530, 159.970],
    ["M9", 227.150, 147.970],
    ["M9", 227.150, 153.970],
    ["M9", 227.150, 159.970],
    ["M9", 230.030, 147.970],
    ["M9", 230.030, 153.970],
    ["M9", 230.030, 159.970],
]
