#!/usr/bin/env bash
# Gate-level simulation of a database
set -euo pipefail

usage="usage: scripts/gate_simulation.sh scan-shift|x-reset DATABASE WORK_DIR [SCAN_CHAINS]"
check=${1:?$usage}
odb=${2:?$usage}
work=${3:?$usage}
chains=${4:-}
threads=${THREADS:-4}

# Refuse to run without inputs
if [ ! -f "$odb" ]; then
    echo "gate_simulation: FAIL no database $odb"
    exit 1
fi
case $check in
    scan-shift)
        if [ ! -f "$chains" ]; then
            echo "gate_simulation: FAIL no scan chain report $chains"
            exit 1
        fi
        ;;
    x-reset) ;;
    *)
        echo "$usage"
        exit 1
        ;;
esac
mkdir -p "$work"

# Write the netlist and the cell models
echo "gate_simulation: writing the netlist of $odb"
NETLIST_ODB=$odb NETLIST_VERILOG=$work/netlist.v \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/write_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; echo "gate_simulation: FAIL writing the netlist"; exit 1; }
grep -E '^(Writing|Left out)' "$work/netlist.log"
echo "gate_simulation: reading cell models from Liberty"
CELL_MODELS=$work/cells.v yosys -q -c scripts/cell_models.tcl
sources=("$work/netlist.v" "$work/cells.v" tests/gatesim/clock_gate_cell.v rtl/models/fakeram7_256x32.sv rtl/models/fakeram_256x128.sv)

# Shift with Verilator, whose build is quicker than an Icarus run of the
# shift. Its C++ is built at -O0, which saves more build time than it costs.
if [ "$check" = scan-shift ]; then
    echo "gate_simulation: building the scan shift testbench with Verilator"
    rm -rf "$work/scan_shift"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -Mdir "$work/scan_shift" -o scan_shift \
        tests/gatesim/scan_shift_tb.sv "${sources[@]}" > "$work/scan_shift_build.log" 2>&1 \
        || { tail -20 "$work/scan_shift_build.log"; echo "gate_simulation: FAIL building the testbench"; exit 1; }
    echo "gate_simulation: shifting every chain of $chains"
    "$work/scan_shift/scan_shift" +chains="$chains" 2>&1 | tee "$work/scan_shift.log"
    pass_line="SCAN SHIFT PASS"
    log=$work/scan_shift.log
fi

# Start from unknown state with four-state Icarus
if [ "$check" = x-reset ]; then
    echo "gate_simulation: building the reset testbench with Icarus"
    iverilog -g2012 -o "$work/x_reset.vvp" -s x_reset_tb tests/gatesim/x_reset_tb.sv "${sources[@]}" \
        > "$work/x_reset_build.log" 2>&1 \
        || { tail -20 "$work/x_reset_build.log"; echo "gate_simulation: FAIL building the testbench"; exit 1; }
    echo "gate_simulation: running both resets from unknown state"
    vvp -n "$work/x_reset.vvp" 2>&1 | tee "$work/x_reset.log"
    pass_line="X RESET PASS"
    log=$work/x_reset.log
fi

# Pass only on the testbench's own pass line
if grep -q "^$pass_line" "$log"; then
    exit 0
fi
echo "gate_simulation: FAIL, see $log"
exit 1
