# Cell models from Liberty

yosys -import
source flow/config.tcl
set models $::env(CELL_MODELS)

# Read each cell's function, one corner suffices
foreach lib [corner_libs SS] {
    read_liberty -ignore_miss_func $lib
}

# Drop the unused inverted state that Liberty gives each flop
opt_clean -purge
write_verilog -noattr $models
puts "Wrote [llength [tee -q -s result.string select -list-mod *]] cell models to $models"
