# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r20-routed-small.png)

Run R20's routed database: the eight SRAMs stand upright against the north edge in facing pairs, subaperture A in the west corner and B in the east, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: not signed off; release 1.0 is not made.** Run R20 rebuilt every stage from a clean checkout (commit 48318ee) and routed to zero router violations and no antenna net. Made final without the ECO stage (`make FINAL_INPUT=5_route gds`) and judged with `signoff run --release` at commit 9baed81, it passes LVS, DRC on the kit's main rules, static IR drop, routing, antennas, gate-level simulation, equivalence, the SRAM view and the port buffer item; setup (-1.757 ns), hold in function mode (-0.030 ns, 21 endpoints) and in scan shift (-0.048 ns, 31 endpoints), slew and capacitance, two clock pins' slew and the run record fail. The ECO stage, run on R20 and measured in a session of its own, made setup worse (-1.811 ns routed, -3.972 ns after it): its electrical repair on extracted parasitics judges the nets that it makes without wire, so the final stage now takes the routed database. Every miss stands in `signoff/pending`. The hand-off views, the skew schedule and the integration notes are still built from R14's final database, and `doc/release.rst` says what they are and what was not run.

## Targets and results

Figures name their run. Bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on RTL 15eb732 (run S1). Routed figures come from run R20: every stage from a clean checkout in `build/c20` (flow commit 48318ee, RTL 15eb732), made final without the ECO stage by `make FINAL_INPUT=5_route gds` and judged by `signoff run signoff/mbf_tile.toml --release -D build=build/c20/mbf_tile` and `make FINAL_INPUT=5_route clock-targets scan_sim_final floorplan-final power-sources-check`, all at commit 9baed81 (record R20; verdict lines in `runs/r20-signoff.txt`). R14 figures (`build/c14e`, commit 1a11284) are kept where R20 has none. The ECO figures of R14 come from `build/c14` and `build/c14b` at flow commits 056fece and 92b3142 (record on the ECO stage through on R14 and R18). View figures come from R14's final database at commit 078a530.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | bench, workload run (S1) |
| Latency, first bank read to last beam | 22 cycles or less | 22 | bench, workload run (S1) |
| Missed terms in the workload | 0 | 0 | bench, workload run (S1) |
| Bench runs | all pass | 17 of 17 items | signoff bench (S1, R20) |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | signoff coverage (S1) |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | signoff mutants (S1, R20) |
| Cells after synthesis | planned size 66,000, 1.5 times allowed | 90,738 | synthesis; signoff size passes (R20) |
| Outline and utilization | 53 %, 1.6:1, long edge south | 53.00 %, die 2683.20 x 1697.22 um | floorplan (R13, R14, R20); `make floorplan-final` passes (R20) |
| Global-route overflow | none | 0 (R14, R17 to R20) | route logs |
| Detailed route | zero violations | 0 after 14 iterations and three antenna rounds (R20) | route log; signoff routing passes (R20) |
| Antennas | none | 0 nets | signoff antenna passes (R20) |
| Setup, slow corner, extracted | no negative slack | -1.757 ns, 276 endpoints, without the ECO stage (R20); -3.972 ns after the ECO stage, TNS -2,811 ns (R20, `build/c20`, measured in a session of its own); -0.339 ns at global route (R18 to R20) | signoff slack |
| Hold, both modes | no negative slack | function -0.030 ns on 21 endpoints, scan shift -0.048 ns on 31 endpoints, both at the fast corner, without the ECO stage (R20) | signoff slack |
| Slew and capacitance | none over | 197 pins over in slew, 133 in capacitance at the slow corner (R20) | signoff electrical |
| Port buffers | every port buffered | passes (R20) | signoff electrical |
| Scan shift, final netlist | every chain | 8 of 8 chains (R20) | `make scan_sim_final` |
| Clock-pin slew, typical corner | 150 ps | 161.13 ps on 2 pins (R20) | signoff clocks |
| clk_core insertion, every sink | 2.7 ns or less | 2.761 ns slow, passes fast (R20) | `make clock-targets` |
| clk_core skew, unscheduled sinks | 0.6 ns or less | 0.404 ns slow (R20) | `make clock-targets` |
| SRAM clock lead | 0.9 ns slow, 0.43 ns fast, within 0.15 ns | every bank within, 0.905 to 0.985 ns slow (R20) | `make clock-targets` |
| clk_smp against the transfer registers | 0.5 ns or less | skew 0.135 ns, worst pair 0.236 ns slow (R20) | `make clock-targets` |
| Hold buffers | 8 % of cell area or less | 1.470 % (R20) | `make clock-targets` |
| Static IR drop | 3 % per rail | passes (R20) | signoff ir |
| LVS | clean | passes (R20) | signoff lvs |
| DRC, kit deck | clean | main rules clean (R20, release run); all 862 rules with the extra ones clean on R20's GDS (`--only drc`, 3 h 16 min); density not checked | signoff drc |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL with `--release`, 26 checks passed; slack, clocks, electrical and record fail (R20, without the ECO stage) | `build/c20/mbf_tile/signoff/route`, `runs/r20-signoff.txt` |

## Closed and open

Closed:

* The floorplan keeps every bank's logic in its own channel; global routing converges on it (R11b, R13, R14, R16 to R20), detailed routing ends with no violation (R11d, R13, R14, R20) and no antenna net, and LVS, DRC on the kit's main rules and static IR drop pass (R14, R20).
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.
* Bank pin edges lie on the Metal2 tracks, and the floorplan check requires it and passes on R20's final DEF.
* The SRAM clock branch has an arm per pair; every bank's lead is within 0.15 ns of plan at both corners on R20's extracted parasitics.
* The final database carries the kit's SRAM view (sign-off's macros check passes), and the scan_en bound lives in a flow-only SDC, so sign-off's function mode has no exception that matches nothing.
* Wire estimates take the corners' RC (111 % slow, 89 % fast), as extraction does.
* Hand-off views (`make views`) with a standalone SDC per mode and an abstract LEF with the antenna areas of every signal pin, built from R14's final database at commit 078a530: the standalone SDC gives the project's port slacks within 3.1 ps, and every view reads back. The skew schedule (`make skew-schedule`) and the integration notes carry R14's figures.
* On R20's final netlist and grid the scan shift passes through all eight chains (`make scan_sim_final`) and the committed supply feed points match (`make power-sources-check`), both at commit 9baed81.
* The global route stage removes the rebuffer chains that its repair strings, in a second session (R17: -0.399 ns at global route, against R16's -0.704 ns through a 25-cell chain).
* The committed flow rebuilds every stage from a clean checkout: R19 (eight threads) gave R18's global-route figures to the last digit (-0.339 ns, hold +0.050 ns, overflow 0, 3,000,918 um2), and R20 repeated them, then routed to zero violations after 14 iterations (2 h 06 min at 11 threads) and three antenna rounds (1,173 nets, 31, 1, then none; 1 h 17 min).
* Every `scan_in` port is buffered: sign-off's port buffer item passes on R20.
* The ECO stage's detailed route converges on R14 once the routed database is extracted in a session of its own (`build/c14`: 13,149 violations at 30 % of the first iteration, where the runs that extracted in the router's session had about 500,000, then down to 0), and its antenna rounds converge once the congestion marks come off the guides before each detailed route (`build/c14b`: 153 nets, then 7, then none, each round routed to 0 violations).

Open (each sign-off miss in `signoff/pending` with its figure):

* The ECO stage makes the design worse. On R20 (`build/c20`, commit f2c9906, 2 h 57 min) it buffered 253 nets, resized 382 cells, buffered 13 weak drivers and put in 726 hold buffers, rerouted 9,460 nets to zero violations and left 1 antenna net; measured in a session of its own (`flow/eco_report.tcl`, its first run) setup went from -1.811 ns to -3.972 ns (TNS -2,811 ns), slew pins over from 184 to 298 and capacitance pins from 124 to 163, with hold met at both corners. The cause read (diagnostics E23 and E24, record R20): the electrical repair reads `EST-0027 no estimated parasitics` and judges the nets that it makes without wire, so 105 of its 109 `wire` buffer nets carry over 0.1 pF (a `buf_1` 1,043 um from its only load, 0.871 pF); and the incremental global route gave 2,664 nets new guides, 521 of them more than twice as many boxes (E25), while counting about half the routing resources of the global route stage (1.81 M against 3.40 M), so 374 nets grew by over 20 fF (one from 0.043 to 0.421 pF within a 13 x 181 um box). Why the incremental route sees so few resources was not read. R14's -13.318 ns is thus not an artefact of extracting in the router's session. The final stage now takes the routed database (`FINAL_INPUT` = `5_route`); a stage that repairs only what it can judge on extracted parasitics has not been written.
* Setup repair on extracted parasitics cannot insert buffers (RSZ-0075, every rebuffering fails), which is why the stage buffers weak drivers itself; how much that gains is not measured.
* Routed timing on R20 without the ECO stage: setup -1.757 ns on 276 endpoints (weak gates driving long routed nets: the worst, a `nand3_1`, drives 0.284 pF where the global-route estimate had 0.167 pF), hold -0.030 ns on 21 function endpoints (clk_smp to transfer registers) and -0.048 ns on 31 scan-shift endpoints at the fast corner, 197 slew and 133 capacitance pins over at the slow corner, and clock-pin slew 161.13 ps on two pins.
* The global-route estimate understates long nets: on R20 (diagnostic E22, 4,726 nets) nets estimated over 80 fF extract 16 % higher at the median, while the total wire capacitance agrees within 2 %. A margin in the global-route stage's electrical repair, or a corrected estimate, has not been tried.
* clk_core insertion: 2.761 ns at the slow corner against 2.7 (R20; 2.756 on R14), 2.321 ns on the clock-tree stage's estimate. The routed latency runs past the tree's estimates (record R14 routed, section Routed clock latency).
* The global route of the current flow (R18 to R20) ends at setup -0.339 ns (TNS -0.888 ns), beyond the 0.1 ns that detailed routing should start from; the worst path starts at a request pass `sdfrbpq_1` driving 0.165 pF into bank 5's arbiter. Detailed routing was started anyway, since the ECO stage is where the remaining misses are to be repaired.
* Antenna repair on the guides before detailed routing (`GR_ANTENNA_ITERATIONS`) is off; a trial on a fresh read of R20's global-route database stopped in the router (GRT-0183, diagnostic E20), so the rounds after detailed routing do all of it.
* DRC: the kit's extra rules were run on R20's GDS only (clean, `runs/r20-drc-extra.txt`), not on a database that is a release candidate; the check does not test density.
* `runs/signoff.csv` still holds R1's figures, so the record check fails until a whole run with `--record`.
* Release 1.0: not made, and no commit is tagged. `make signoff` from a clean checkout has not been run: R20 took 4 h 48 min from a clean checkout to the routed database, the ECO stage comes on top, and its result on R14 is not understood (see above).
* Four mutants survive. None of them changes an output for legal inputs: a write-through read of an SRAM that no register takes, an SRAM enable in an idle slot, the commit clear bit that every commit rewrites, and the first stage of the commit request synchronizer without reset, which the minimum reset width hides. The bench may not reach inside the design under sign-off's rules, so no assertion on the internal signal catches them.

## Tools

The sign-off is the installed `signoff` command, which the project needs and does not include. Only SIGNOFF PASS counts as signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow's IHP SG13G2 platform files in `$FLOW_HOME` (RC figures, extraction rules, stream layer map).

## Test and build

The test command, which `.ci/run` calls:

    make ci

It runs the unit tests of the project's checks, the bench with coverage and mutants through `signoff`, the four-state check, the reset-use netlist check, and the flow through global placement, which fails on an unconstrained endpoint, an SDC name that matches nothing, an illegal macro or an unconnected supply, followed by the floorplan check and `signoff run --early` on the placed database.

`make gds` builds every stage from a clean checkout into `build/mbf_tile/`: synthesis, floorplan, pins, scan flops, power grid, placement with a region for each bank channel, scan stitching, clock tree, hold repair in scan shift, global route with repair, antenna diodes and fill, detailed route with antenna rounds, the final database with its DEF, netlists, abstract LEF and SPEF per corner, and `final.gds`. `make signoff` then runs the whole `signoff run` into `build/mbf_tile/signoff/full` and the project's own checks (`make project-checks`): the clock, skew-schedule and hold-buffer targets at both corners on the extracted parasitics, the scan shift through every chain of the final netlist, the floorplan targets on the final DEF, and that the committed supply feed points match the final grid. Each stage reruns only when the content of its inputs or settings changes. The final stage takes the routed database (`FINAL_INPUT` = `5_route`). `make eco` runs the ECO stage on it in three sessions (extraction of the routed database, the repair and reroute, extraction of the result) and `make FINAL_INPUT=5_1_eco gds` makes its database final; on R20 it made setup worse (see Open). R14's final database was made by copying its routed database in as the ECO stage's output.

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
