#!/bin/bash
set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 STITCHED.odb|NETLIST.v SCAN_CHAINS.txt WORK_DIR" >&2
  exit 2
fi
design=$(realpath "$1")
chains=$(realpath "$2")
work=$(realpath -m "$3")
threads=${NUM_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

cd "$(dirname "$0")/.."
mkdir -p "$work"
rm -rf "$work"/obj "$work"/cells.v "$work"/verilator.log "$work"/shift.log

# NETLIST
case $design in
  *.odb)
    netlist=$work/netlist.v
    rm -f "$netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work"/write_netlist.tcl
    openroad -exit -no_init -threads "$threads" "$work"/write_netlist.tcl > "$work"/write_netlist.log 2>&1
    [[ -s $netlist ]] || { echo "no netlist written from $design" >&2; exit 1; }
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    echo "$design is neither an .odb nor a netlist" >&2
    exit 2
    ;;
esac

# CELL MODELS
# Liberty has no function for the clock gates, so read_liberty skips them and the testbench
# brings its own model of sg13g2_slgcp_1.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/cells.v"

# CHAIN LENGTHS
lengths=$(awk 'NF == 6 && $1 ~ /^[0-9]+$/ {printf "+length%s=%s ", $1, $3}' "$chains")
if [[ $(wc -w <<< "$lengths") -ne 8 ]]; then
  echo "$chains does not list eight chains" >&2
  exit 1
fi

# BUILD
# The generated model is compiled without optimization. Its C++ build then takes a quarter of
# the time, and the shift still runs in a few seconds.
sram=$kit/sg13g2_sram/verilog
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
  -DFUNCTIONAL --x-initial unique -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir "$work"/obj \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v "$netlist" "$work"/cells.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$work"/verilator.log 2>&1 || { tail -n 20 "$work"/verilator.log >&2; exit 1; }

# SHIFT
# Flops without a reset start from random values.
timeout 600 "$work"/obj/Vscan_shift_tb $lengths +verilator+rand+reset+2 +verilator+seed+1 \
  | tee "$work"/shift.log

if ! grep -q "^SCAN SHIFT PASS" "$work"/shift.log; then
  echo "scan shift failed, see $work/shift.log" >&2
  exit 1
fi
