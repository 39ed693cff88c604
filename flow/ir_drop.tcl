# Static drop estimate at placement

source flow/common.tcl
# Estimate at placement, or on a later stage when asked
# Before the tree each clock gate carries its whole gated net's switching at
# one point, so IR_STAGE=10_cts.odb gives the estimate with the tree built.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "8_place.odb"}]
set tag [expr {$stage eq "8_place.odb" ? "" : "_[file rootname $stage]"}]
open_stage $stage TT
estimate_parasitics -placement

# Give M8 and M9 the extraction rules' resistance
# The platform leaves both without resistance, which stops the analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set the power budget: default activity for logic, fixed power for each SRAM
set_power_activity -global -activity $signal_activity
set_power_activity -input -activity $signal_activity
dict for {master watts} $macro_power {
    foreach inst [macros_of $master] {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
    }
}
tee -file $report_dir/place_power$tag.txt -quiet { report_power }

# Solve each net from its bumps
set supply [dict get $supply_volts TT]
set summary [open $report_dir/ir_drop$tag.txt w]
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    tee -file $report_dir/ir_$net$tag.txt -quiet \
        [list analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.loc -voltage_file $report_dir/ir_$net$tag.csv]
    set text [exec cat $report_dir/ir_$net$tag.txt]
    puts $text
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $text -> drop]} {
        error "no drop figure in the $net analysis"
    }
    set percent [expr {100.0 * $drop / $supply}]
    puts $summary [format "%s_drop_mv %.2f\n%s_drop_pct %.2f" $net [expr {1000 * $drop}] $net $percent]
}
close $summary
puts [exec cat $report_dir/ir_drop$tag.txt]
