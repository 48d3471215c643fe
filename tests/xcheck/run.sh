#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/../.."
rtl_dir=${1:-rtl}
build=build/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"
rm -f "$build"/mbf_tile_xcheck.v "$build"/xcheck.vvp "$build"/xcheck.log

# Icarus does not read the SystemVerilog RTL, so Yosys writes it out as plain Verilog.
# The kit cells stay black boxes there and take their kit models in simulation.
cat > "$build"/kit_ports.v <<'EOF'
(* blackbox *)
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM);
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
EOF

yosys -q -l "$build"/yosys.log -p "read_verilog -lib $build/kit_ports.v; \
  read_slang --top mbf_tile $rtl_dir/*.sv; proc; write_verilog -noattr $build/mbf_tile_xcheck.v"

# The cell models print a "sorry" for every ifnone path, so compiler output goes to a log.
iverilog -g2012 -DFUNCTIONAL -o "$build"/xcheck.vvp -s xcheck_tb \
  tests/xcheck/xcheck_tb.v "$build"/mbf_tile_xcheck.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  "$cells"/sg13g2_udp.v "$cells"/sg13g2_stdcell.v > "$build"/iverilog.log 2>&1 \
  || { grep -v sorry "$build"/iverilog.log >&2; exit 1; }

vvp -n "$build"/xcheck.vvp | tee "$build"/xcheck.log

if grep -q "XCHECK FAIL" "$build"/xcheck.log || ! grep -q "^XCHECK PASS" "$build"/xcheck.log; then
  echo "xcheck failed, see $build/xcheck.log" >&2
  exit 1
fi
