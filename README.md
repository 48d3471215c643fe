# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat.

![routed tile](runs/routed-small.png)

The picture is the routed tile of run R1 (Metal2 blue, Metal3 green, Metal4 yellow, Metal5 violet, TopMetal1 straps red): two SRAM columns against the north-west and north-east corners with their bank channels, the logic spine between them, and the sample pins along the south edge.

**Status: not signed off.** The whole flow runs from RTL to GDS (`make gds`), and run R1 made a GDS of the full-size tile. Its layout is not clean: detailed routing was stopped after two iterations with 68,726 router violations, setup misses by 2.968 ns at the slow corner on the flow's own extraction, and 239 nets break the antenna rules. The whole `signoff run` on that GDS ended with **SIGNOFF OPEN**: 22 checks pass, and routing, antenna, drc, lvs, slack, clocks and electrical fail, each listed in `signoff/pending` with its figure (run R1 and its record). Runs R2 to R5 tried fixes for routing and stopped at or before global route: nets between the bank channels and the logic south of the SRAM columns have to run round the columns' ends, and global routing does not converge with the reserves that detailed routing needs (record R2 to R5). R1's GDS comes from the flow of commit 3ba3399; the flow as it stands now (banks 2 and 6 turned, shift-hold stage, new reserves) has not yet made a GDS, and its global-route stage does not converge on the present floorplan.

**RTL freeze.** The RTL is frozen at commit 15eb732, with the outline that 53 % starting utilization gives: die 2683.20 x 1697.22 um (4.554 mm2), core 2642.88 x 1651.86 um (implementation plan, section RTL freeze). Later RTL changes need a reason from a report, a review or a failing test. Coverage (90 % of lines and branches) is checked in CI by `make ci` from the freeze on.

## Targets and results

Figures are from run R1 (runs/, record R1: first routed tile), on RTL commit 15eb732 and the flow of commit 3ba3399, which made R1's GDS; the whole sign-off run on that GDS was made again at commit 04df40c (same configuration and database; the pending list already held the drc row that commit 4558a8a adds) and gave its verdict: bench figures from `signoff run --only lock,design,bench,coverage,mutants` on that RTL (the whole sign-off run on R1 gave the same bench, coverage and mutant figures), layout figures from the flow's own reports, clock figures from `scripts/check_clock_targets.tcl` on the extracted parasitics of the final database. The full sign-off run's figures replace them where it gives the same figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | bench, workload run (S1) |
| Latency, first bank read to last beam | 22 cycles or less | 22 | bench, workload run (S1) |
| Missed terms in the workload | 0 | 0 | bench, workload run (S1) |
| Bench runs | all pass | 12 of 12 (17 of 17 items) | signoff bench (S1) |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | signoff coverage (S1) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants (S1) |
| Cells | about 33,000 planned | 90,738 after synthesis | synthesis, R1 |
| Macro area | 745,000 to 746,000 um2 | 745,444 um2 | floorplan, R1 |
| Starting utilization | 53 % | 53.00 % | floorplan, R1 |
| Outline | 1.6:1, long edge south | core 2642.88 x 1651.86 um, die 2683.20 x 1697.22 um | floorplan, R1; `make floorplan-final` passes on the final DEF |
| Setup at the slow corner, clk_core 7.142 ns | no negative slack | -2.968 ns (TNS -541.1 ns) on the flow's extraction of the routed database; -0.655 ns at global route | R1, `reports/final_timing.txt`, `route_global_timing.txt` |
| Hold at the fast corner | no negative slack | -0.128 ns (TNS -1.231 ns); -0.194 ns at the slow corner | R1, `reports/final_timing.txt` |
| Setup and hold, sign-off (5 % derates, own extraction) | no negative slack | func: setup -2.904 ns slow (405 endpoints), hold -0.131 ns fast (21 endpoints); shift: hold -0.235 ns fast (706 endpoints), -0.414 ns slow | R1 sign-off, slack |
| clk_core insertion delay | 2.7 ns or less | worst sink 2.975 ns slow (missed), 1.278 ns fast; mean 2.157 ns slow | R1, clock target script |
| clk_core skew, unscheduled sinks | 0.6 ns or less | 0.989 ns slow (missed), 0.428 ns fast | R1, clock target script |
| clk_smp skew and offset to clk_core at the transfer | 0.5 ns or less | skew 0.088 ns slow, 0.039 ns fast; worst transfer pair 0.157 ns slow, 0.104 ns fast | R1, clock target script |
| Scheduled offsets | within 0.15 ns of plan | SRAM offsets -0.629 to -0.809 ns slow (plan -0.90: banks 2, 3, 6, 7 missed), -0.271 to -0.374 ns fast (plan -0.43: banks 6, 7 missed) | R1, clock target script |
| Hold buffers | 8 % of cell area or less | 0.65 % | R1, clock target script |
| Signal layers | Metal1 to Metal5 | Metal2 2.89 m, Metal3 4.38 m, Metal4 0.81 m, Metal5 0.91 m; clock nets on Metal4 and Metal5 | R1, router log |
| Global route | no overflow | 0 | R1 |
| Detailed route | no violation | 68,726 violations after iteration 1 (router stopped there) | R1, router log |
| Antennas | none | 239 nets (269 pins) over the ratio after routing, with 298 diodes from global route | R1, `check_antennas` after routing |
| Scan | eight chains, one domain each; shift of every chain | stitched on R1's placement: six clk_core chains of 2,933 to 2,934 flops, clk_smp 326, pclk 725; `make scan_sim_final` passes on every chain of the final netlist (SCAN SHIFT PASS: 8 chains) | R1 |
| Static IR drop | 3 % per rail or less | passes (2 of 2 items), fed at the 385 TopMetal2 crossings of each rail | R1 sign-off, ir |
| Routing check, LVS | clean | routing: 14 of 18 rule items fail (16,807 Metal2 spacing, 14,833 Metal2 short markers and more); LVS: 2,985 shorts, VDD with VSS among them | R1 sign-off, routing and lvs |
| DRC | clean | 10 of 13 rule items fail: 12,100 M2.b (Metal2 space), 361 M3.b, 150 M4.b, 92 M2.a and six smaller items | R1 sign-off, drc (10,432 s) |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical fail and are pending | R1 sign-off, `runs/signoff.csv` written by `signoff run --record` |
| Hold in scan shift, before routing | no negative slack | +0.050 ns fast, +0.148 ns slow on estimated parasitics, after the new shift-hold stage (1,413 hold buffers); R1 had no such stage | R2, `logs/shift_hold.log` |

## Open items

- Not signed off. The whole `signoff run` on R1's GDS ended SIGNOFF OPEN: it passed lock, design, size, bench (17 of 17), placement, structure, grid, coverage, crossings, equiv, macros, parasitics, corners, power, exceptions, constrained, sdc, gatesim (24 of 24), rtl, mutants, ir and goals, and failed antenna (239 nets), electrical (6 of 19 items: slew and capacitance on long nets), slack (29 of 39 items), clocks (clock-pin slew up to 350 ps against 150 ps on 46 pins at the typical corner), lvs (2,985 shorts), routing (14 of 18 rule items) and drc (10 of 13 rule items). Each of these misses stands in `signoff/pending` with its figure; the worst path of each mode and corner is in `runs/r1-paths.txt` (generated by `scripts/path_excerpt.py`). The drc check alone takes 2 h 54 min on this die at eight cores.
- Detailed routing does not converge on R1's placement: 108,736 violations after iteration 0 and 68,726 after iteration 1, mostly Metal2 spacing and shorts, spread over the core with the densest spots beside the ends of the SRAM columns. R1 stops the router after iteration 1 (`DETAIL_ROUTE_END_ITER`) and takes no antenna round after routing.
- Global routing does not converge with reserves on Metal2 and Metal3 (runs R2 and R3): with 0.65/0.5/0.15/0.15 and with 0.45/0.35/0.1/0.1 on Metal2 to Metal5 it kept overflow after 60 and after 30 extra iterations. About nine tenths of that overflow lies over the SRAMs (map: `runs/r2-overflow.png`), on nets between a bank channel and the logic south of the column (bank logic, lane logic and the write path from the sample capture), which the placer measures straight through an SRAM and the router has to take round the column's end. The reserves now in `flow/settings.mk` (0.45/0.35/0.1/0.1) are not yet shown to route.
- Design review case R3-5 is only partly fixed. Banks 2 and 6 now face the open area south of their columns, and all their flops sit on that side (R2). Banks 3 and 7 still put part of their logic south of the bank below (R2: 349 and 447 flops). Bank regions in global placement (`BANK_REGIONS`, R3) keep the bank logic in its channel, but timing-driven placement stops (RSZ-2008) once regions exist, placement without it misses setup by 1.536 ns, the full channels stop legalization at the tree stage, and the write path still crosses the columns (18,369 overflow in a global-route probe); the setting stays off. Banks upright in one row along the north edge (`SRAM_LAYOUT` = row, run R4) make east-west nets cross the banks instead and overflow three times as much in a global-route probe (29,833), and more with the pairs back to back (run R5: 42,342); the setting stays `columns`.
- Setup: on R1, nets routed round the bank ends (case R3-5) gave -5.24 ns on global-route parasitics before repair, -0.655 ns after it, and -2.968 ns after the unfinished detailed route.
- The tree stage gave a buffer and its output net one name (200 nets in R1, renamed then by the final stage). The tree stage now renames them itself (`flow/net_names.tcl`, first used in run R2); no routed run has used it yet.
- The tile is 90,738 cells against the 33,000 of the first estimate. The lock's planned size (66,000) allows 99,000 after synthesis, which this meets. The locked planned size itself stands in `signoff/pending` (row lock-cells): it is twice the specification's estimate.
- Clock targets missed on the routed database (R1): worst clk_core sink 2.975 ns and skew 0.989 ns at the slow corner, and six SRAM offsets outside 0.15 ns of plan over both corners.
- The hand-off views (`make views`: GDS, abstract LEF, netlist without fill, SPEF and Liberty per corner, SDC per mode) were built from R1's final database; they carry R1's misses and are not for integration yet.
- Four mutants survive (28 of 30 and 18 of 20 are caught, above the bars). None of them changes an output for legal inputs: a write-through read of the SRAM that no register takes, an SRAM enable in an idle slot, the commit clear bit that every commit rewrites, and the first stage of the commit request synchronizer without reset, which the minimum reset width makes invisible. They are listed here rather than answered by a test, because no test at the ports can see them.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, generated by `model/gen_cases.py` |
| `model/` | reference model of the specification |
| `tests/` | unit tests of the project's checks, the scan shift bench and the four-state Icarus check |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and their settings (`flow/settings.mk`) |
| `scripts/` | the project's own checks, reports, GDS streaming and the supply feed-point generator |
| `signoff/` | sign-off configuration, the locked limits, the generated supply feed points and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The sign-off is the installed `signoff` command, which the project needs and does not include. Only SIGNOFF PASS counts as signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow's IHP SG13G2 platform files in `$FLOW_HOME` (RC figures, extraction rules, stream layer map).

## Test and build

The test command, which `.ci/run` calls:

    make ci

It runs the unit tests of the project's checks, the bench with coverage and mutants through `signoff`, the four-state check, the reset-use netlist check, and the flow through global placement, which fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, followed by the floorplan check and `signoff run --early` on the placed database.

`make gds` builds every stage from a clean checkout into `build/mbf_tile/`: synthesis, floorplan, pins, scan flops, power grid, placement (with optional bank regions, `BANK_REGIONS`, off), scan stitching, clock tree, hold repair in scan shift, global route with repair, antenna diodes and fill, detailed route, the final database with its DEF, netlists, abstract LEF and SPEF per corner, and `final.gds`. `make signoff` then runs the whole `signoff run` into `build/mbf_tile/signoff/full` and the project's own checks (`make project-checks`): the clock, skew-schedule and hold-buffer targets at both corners on the extracted parasitics, the scan shift through every chain of the final netlist, the floorplan targets on the final DEF, and that the committed supply feed points match the final grid. Each stage reruns only when the content of its inputs or settings changes.
