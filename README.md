# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r14-routed-small.png)

Run R14's routed database: the eight SRAMs stand upright against the north edge in facing pairs, subaperture A in the west corner and B in the east, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: not signed off; release 1.0 is not made.** Run R14 routes with no router violation and no antenna net on the current floorplan. `signoff run --release` on its database, made final without the ECO stage, ends SIGNOFF FAIL with 23 checks passed: LVS, DRC on the kit's main rules, static IR drop, routing, antennas, gate-level simulation, equivalence and the SRAM view pass; setup, one scan-shift hold path, electrical limits (with four `scan_in` ports that meet logic unbuffered), two clock pins' slew and the run record fail. The ECO stage that should repair them on the routed database now reroutes R14 to zero violations through its antenna rounds, but the extraction at its end read setup -13.318 ns, and the cause was not found before the machine and every database on it were replaced. Run R19 rebuilt every stage from a clean checkout to global route with R18's figures (-0.339 ns); its detailed route reached zero violations, and its antenna rounds did not finish in their session. Every miss stands in `signoff/pending`. The hand-off views, the skew schedule and the integration notes are built from R14's final database, and `doc/release.rst` says what they are and what was not run.

## Targets and results

Figures name their run. Bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on RTL 15eb732 (run S1). Routed figures come from run R14: the detailed route of R14's global route in `build/c14` (flow commit 88e57fa, RTL 15eb732), made final without the ECO stage in `build/c14e`, and judged by `signoff run signoff/mbf_tile.toml -D build=build/c14e/mbf_tile --release` and `make clock-targets` at commit 1a11284 (record R14 routed, sections R14's detailed route and R14's sign-off without the ECO; verdict lines in `runs/r14-signoff.txt`). R17, R18 and R19 figures are estimates on global-route parasitics at the corners' RC (`build/c17`, flow commit 5d65c80; `build/c18`, flow commit 056fece; `build/c19`, flow commit 92b3142; records on the ECO stage's reroute and R17, and on the ECO stage through on R14 and R18). The ECO figures of R14 come from `build/c14` and `build/c14b` at flow commits 056fece and 92b3142 (same record). View, scan-shift and feed-point figures come from R14's final database at commits 078a530 and 5d65c80.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | bench, workload run (S1) |
| Latency, first bank read to last beam | 22 cycles or less | 22 | bench, workload run (S1) |
| Missed terms in the workload | 0 | 0 | bench, workload run (S1) |
| Bench runs | all pass | 17 of 17 items | signoff bench (S1, R14) |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | signoff coverage (S1) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants (S1, R14) |
| Cells after synthesis | planned size 66,000, 1.5 times allowed | 90,738 | synthesis; signoff size passes (R14) |
| Outline and utilization | 53 %, 1.6:1, long edge south | 53.00 %, die 2683.20 x 1697.22 um | floorplan (R13, R14); `make floorplan-final` passes (R14) |
| Global-route overflow | none | 0 (R14, R17, R18, R19) | route logs |
| Detailed route | zero violations | 0 after 17 iterations and three antenna rounds (R14) | route log; signoff routing passes |
| Antennas | none | 0 nets | signoff antenna passes (R14) |
| Setup, slow corner, extracted | no negative slack | -1.650 ns, 988 endpoints, before the ECO stage (R14); -13.318 ns read by the ECO stage's own extraction after it (R14, `build/c14b`, cause not found); -0.339 ns at global route (R18, R19) | signoff slack |
| Hold, both modes | no negative slack | function passes; scan shift -0.045 ns on 1 endpoint (R14) | signoff slack |
| Slew and capacitance | none over | 212 pins over in slew, 209 in capacitance at the slow corner (R14) | signoff electrical |
| Port buffers | every port buffered | 4 `scan_in` ports unbuffered (R14); the flow now buffers all 8 at scan stitching (R19 log), not yet judged by sign-off | signoff electrical |
| Scan shift, final netlist | every chain | 8 of 8 chains (R14) | `make scan_sim_final` |
| Clock-pin slew, typical corner | 150 ps | 164.1 ps on 2 pins (R14) | signoff clocks |
| clk_core insertion, every sink | 2.7 ns or less | 2.756 ns slow, passes fast (R14) | `make clock-targets` |
| clk_core skew, unscheduled sinks | 0.6 ns or less | 0.479 ns slow (R14) | `make clock-targets` |
| SRAM clock lead | 0.9 ns slow, 0.43 ns fast, within 0.15 ns | every bank within, 0.845 to 0.919 ns slow (R14) | `make clock-targets` |
| clk_smp against the transfer registers | 0.5 ns or less | skew 0.119 ns, worst pair 0.403 ns slow (R14) | `make clock-targets` |
| Hold buffers | 8 % of cell area or less | 1.538 % (R14) | `make clock-targets` |
| Static IR drop | 3 % per rail | passes (R14) | signoff ir |
| LVS | clean | passes (R14) | signoff lvs |
| DRC, kit deck | clean | main rules clean (R14); extra rules not run | signoff drc |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL with `--release`, 23 checks passed (R14, before the ECO stage) | `build/c14e/signoff/release` |

## Closed and open

Closed:

* The floorplan keeps every bank's logic in its own channel; global routing converges on it (R11b, R13, R14, R16, R17), detailed routing ends with no violation (R11d, R13, R14) and no antenna net, and LVS, DRC on the kit's main rules and static IR drop pass (R14).
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.
* Bank pin edges lie on the Metal2 tracks, and the floorplan check requires it and passes on R14's final DEF.
* The SRAM clock branch has an arm per pair; every bank's lead is within 0.15 ns of plan at both corners on R14's extracted parasitics.
* The final database carries the kit's SRAM view (sign-off's macros check passes), and the scan_en bound lives in a flow-only SDC, so sign-off's function mode has no exception that matches nothing.
* Wire estimates take the corners' RC (111 % slow, 89 % fast), as extraction does.
* Hand-off views (`make views`) with a standalone SDC per mode and an abstract LEF with the antenna areas of every signal pin, built from R14's final database at commit 078a530: the standalone SDC gives the project's port slacks within 3.1 ps, and every view reads back. The skew schedule (`make skew-schedule`) and the integration notes carry R14's figures.
* On R14's final netlist and grid the scan shift passes through all eight chains (`make scan_sim_final`) and the committed supply feed points match (`make power-sources-check`), both at commit 5d65c80.
* The global route stage removes the rebuffer chains that its repair strings, in a second session (R17: -0.399 ns at global route, against R16's -0.704 ns through a 25-cell chain).
* The committed flow rebuilds the global-route database from a clean checkout: R19 (eight threads) gave R18's figures to the last digit (-0.339 ns, hold +0.050 ns, overflow 0, 3,000,918 um2) in 75 minutes.
* The ECO stage's detailed route converges on R14 once the routed database is extracted in a session of its own (`build/c14`: 13,149 violations at 30 % of the first iteration, where the runs that extracted in the router's session had about 500,000, then down to 0), and its antenna rounds converge once the congestion marks come off the guides before each detailed route (`build/c14b`: 153 nets, then 7, then none, each round routed to 0 violations).

Open (each sign-off miss in `signoff/pending` with its figure):

* The ECO stage's result. On R14 (`build/c14b`) it repaired by resizing (52 endpoints left on its own figures), put a buffer after 12 weak drivers, rerouted to zero violations, and then its own extraction, in the router's session, read setup -13.318 ns (TNS -2,604 ns) with hold met. The worst path was not read before the machine was replaced, so the cause is not known. The stage now writes its database before any extraction and measures it in a session of its own (`flow/eco_report.tcl`); that has not been run. A check of the driver buffers on R19's global-route database stopped in `insert_buffer` itself (a crash in the detailed placer without a prior legalization, then GRT-0183 in the router's incremental update), so it says nothing about the ECO.
* Setup repair on extracted parasitics cannot insert buffers (RSZ-0075, every rebuffering fails), which is why the stage buffers weak drivers itself; how much that gains is not measured.
* Routed timing on R14 before the ECO: setup -1.650 ns (SRAM address paths whose small gates drive long routed wires), scan-shift hold -0.045 ns on one endpoint, 212 slew and 209 capacitance pins over at the slow corner, and clock-pin slew 164.1 ps on two pins.
* clk_core insertion: 2.756 ns at the slow corner against 2.7 (R14). The routed latency ran past the tree's estimates because those were at nominal RC and one tree level routes round the bank columns (record R14 routed, section Routed clock latency); the estimates now take the corners' RC.
* R18 and R19, the global route of the current flow, have setup -0.339 ns (TNS -0.888 ns), beyond the 0.1 ns that detailed routing should start from; the worst path starts at a request pass `sdfrbpq_1` driving 0.165 pF into bank 5's arbiter. R19's detailed route was started anyway, since the ECO stage is where the remaining misses are to be repaired: it reached zero violations after 14 iterations, then 1,173 nets were over the antenna ratio and the first antenna round did not finish in its session.
* Four `scan_in` ports meet logic with no buffer between them (sign-off's electrical check on R14): the chains were stitched to the ports after the ports were buffered. Scan stitching now buffers every bare input port (all eight `scan_in` ports in R19's log), and the ECO stage does it again after its repairs; no sign-off run has judged it yet.
* DRC: the kit's extra rules have not been run on a routed database of this floorplan (the release mode skips them above 10,000 cells).
* `runs/signoff.csv` still holds R1's figures, so the record check fails until a whole run with `--record`.
* Release 1.0: not made, and no commit is tagged. `make signoff` from a clean checkout has not been run: at this flow's speed it does not fit one working session, and the ECO stage's result on R14 is not understood (see above).
* Four mutants survive. None of them changes an output for legal inputs: a write-through read of an SRAM that no register takes, an SRAM enable in an idle slot, the commit clear bit that every commit rewrites, and the first stage of the commit request synchronizer without reset, which the minimum reset width hides. The bench may not reach inside the design under sign-off's rules, so no assertion on the internal signal catches them.

## Tools

The sign-off is the installed `signoff` command, which the project needs and does not include. Only SIGNOFF PASS counts as signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow's IHP SG13G2 platform files in `$FLOW_HOME` (RC figures, extraction rules, stream layer map).

## Test and build

The test command, which `.ci/run` calls:

    make ci

It runs the unit tests of the project's checks, the bench with coverage and mutants through `signoff`, the four-state check, the reset-use netlist check, and the flow through global placement, which fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, followed by the floorplan check and `signoff run --early` on the placed database.

`make gds` builds every stage from a clean checkout into `build/mbf_tile/`: synthesis, floorplan, pins, scan flops, power grid, placement with a region for each bank channel, scan stitching, clock tree, hold repair in scan shift, global route with repair, antenna diodes and fill, detailed route with antenna rounds, the ECO on extracted parasitics, the final database with its DEF, netlists, abstract LEF and SPEF per corner, and `final.gds`. `make signoff` then runs the whole `signoff run` into `build/mbf_tile/signoff/full` and the project's own checks (`make project-checks`): the clock, skew-schedule and hold-buffer targets at both corners on the extracted parasitics, the scan shift through every chain of the final netlist, the floorplan targets on the final DEF, and that the committed supply feed points match the final grid. Each stage reruns only when the content of its inputs or settings changes. The ECO stage runs in three sessions (extraction of the routed database, the repair and reroute, extraction of the result); its result on R14 is not understood (see Open), and R14's final database was made by copying its routed database in as the ECO stage's output and running the final stage on it.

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
| `doc/` | plan, interface, integration notes, skew schedule, release notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
