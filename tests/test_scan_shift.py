import os
import pathlib
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
LENGTHS = [5, 5, 5, 5, 5, 5, 3, 4]
CLOCKS = ["clk_core"] * 6 + ["clk_smp", "pclk"]


def flop(name, clock, scan_data, q):
    return (f" sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D(1'b0), .Q({q}), .RESET_B(reset_n),"
            f" .SCD({scan_data}), .SCE(scan_en));")


def small_tile(swap=False):
    """A stand-in for the stitched tile: eight short chains, the first behind a clock gate."""
    lines = [
        "module mbf_tile (clk_core, rst_core_n, clk_smp, rst_smp_n, smp_data, smp_valid, beam_valid,",
        "  beam_index, beam_miss, beam_a, beam_b, pclk, presetn, psel, penable, pwrite, paddr, pwdata,",
        "  prdata, pready, pslverr, scan_en, test_mode, scan_in, scan_out);",
        " input clk_core, rst_core_n, clk_smp, rst_smp_n, smp_valid, pclk, presetn, psel, penable, pwrite;",
        " input scan_en, test_mode;",
        " input [319:0] smp_data;",
        " input [11:0] paddr;",
        " input [31:0] pwdata;",
        " input [7:0] scan_in;",
        " output beam_valid, pready, pslverr;",
        " output [2:0] beam_index;",
        " output [1:0] beam_miss;",
        " output [15:0] beam_a, beam_b;",
        " output [31:0] prdata;",
        " output [7:0] scan_out;",
        " wire reset_n, gated_clock;",
        " sg13g2_and2_1 reset_gate (.A(rst_core_n), .B(presetn), .X(reset_n));",
        " sg13g2_slgcp_1 clock_gate (.CLK(clk_core), .GATE(1'b0), .SCE(scan_en), .GCLK(gated_clock));",
    ]
    for chain, (length, clock) in enumerate(zip(LENGTHS, CLOCKS)):
        source = (1 - chain) if swap and chain < 2 else chain
        previous = f"scan_in[{source}]"
        for index in range(length):
            q = f"chain{chain}_q{index}"
            lines.append(f" wire {q};")
            lines.append(flop(f"chain{chain}_reg{index}", "gated_clock" if chain == 0 else clock, previous, q))
            previous = q
        lines.append(f" sg13g2_buf_1 scan_out_buffer_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_report():
    rows = ["chain  domain    length  wire_mm  first  last"]
    for chain, (length, clock) in enumerate(zip(LENGTHS, CLOCKS)):
        rows.append(f"{chain}  {clock}  {length}  0.1  chain{chain}_reg0  chain{chain}_reg{length - 1}")
    rows += ["", f"{sum(LENGTHS)} of {sum(LENGTHS)} scan flops on 8 chains"]
    return "\n".join(rows) + "\n"


def run_shift(tmp_path, netlist_text, report_text):
    netlist = tmp_path / "netlist.v"
    report = tmp_path / "scan_chains.txt"
    netlist.write_text(netlist_text)
    report.write_text(report_text)
    command = ["bash", str(ROOT / "scripts/scan_shift.sh"), str(netlist), str(report), str(tmp_path / "work")]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env={**os.environ, "NUM_THREADS": "2"})


def test_stitched_chains_pass(tmp_path):
    result = run_shift(tmp_path, small_tile(), chain_report())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "SCAN SHIFT PASS: 8 chains" in result.stdout


def test_swapped_chains_fail(tmp_path):
    result = run_shift(tmp_path, small_tile(swap=True), chain_report())
    assert result.returncode == 1
    assert "SCAN SHIFT FAIL: 2 of 8 chains" in result.stdout
    assert "chain 0: pattern never returned" in result.stdout


def test_wrong_length_fails(tmp_path):
    result = run_shift(tmp_path, small_tile(), chain_report().replace("6  clk_smp  3", "6  clk_smp  4"))
    assert result.returncode == 1
    assert "chain 6: pattern returned after 3 shifts, expected 4" in result.stdout


def test_missing_report_fails(tmp_path):
    result = run_shift(tmp_path, small_tile(), "")
    assert result.returncode == 1
    assert "does not list eight chains" in result.stderr
