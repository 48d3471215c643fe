# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r21-routed-small.png)

Run R21's routed database: the eight SRAMs stand upright against the north edge in facing pairs, subaperture A in the west corner and B in the east, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: not signed off; release 1.0 is not made.** Run R21 takes R20's databases (every stage from a clean checkout at commit 48318ee) to the scan-shift hold stage and reruns global route onwards with a 20 % slew and capacitance margin in the global-route stage's electrical repair (commit d505b02); it routed to zero router violations and no antenna net. Made final without the ECO stage and judged with `signoff run --release` at commit de96f16, it passes 26 checks, among them LVS, DRC on the kit's main rules, static IR drop, routing, antennas, gate-level simulation, equivalence, the SRAM view and the port buffer item, and ends SIGNOFF FAIL; setup (-0.916 ns on 165 endpoints, R20 -1.757 ns on 276), hold in function mode (-0.027 ns, 8 endpoints) and in scan shift (-0.051 ns, 11 endpoints), slew and capacitance (80 and 10 pins at the slow corner, R20 197 and 133) and the run record fail. Clock-pin slew, which failed on R20, passes. The ECO stage, run on R20 and measured in a session of its own, made setup worse (-1.811 ns routed, -3.972 ns after it): its electrical repair on extracted parasitics judges the nets that it makes without wire, so the final stage now takes the routed database. Every miss stands in `signoff/pending`. The hand-off views, the skew schedule and the integration notes are still built from R14's final database, and `doc/release.rst` says what they are and what was not run.

## Targets and results

Figures name their run. Bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on RTL 15eb732 (run S1). Routed figures come from run R21: R20's stages to scan-shift hold, then global route onwards at flow commit d505b02 in `build/c21` (RTL 15eb732), made final without the ECO stage by `make gds` and judged by `signoff run signoff/mbf_tile.toml --release -D build=build/c21/mbf_tile` and `make clock-targets scan_sim_final floorplan-final power-sources-check`, at commit de96f16 (the last three at 419bf34, whose flow is the same; record R21; verdict lines in `runs/r21-signoff.txt`). R20 figures (`build/c20`, commit 9baed81, record R20) are kept where R21 has none. R14 figures (`build/c14e`, commit 1a11284) are kept where R20 has none. The ECO figures of R14 come from `build/c14` and `build/c14b` at flow commits 056fece and 92b3142 (record on the ECO stage through on R14 and R18). View figures come from R14's final database at commit 078a530.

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
| Global-route overflow | none | 0 (R14, R17 to R21) | route logs |
| Detailed route | zero violations | 0 after 15 iterations and three antenna rounds (R21) | route log; signoff routing passes (R21) |
| Antennas | none | 0 nets | signoff antenna passes (R21) |
| Setup, slow corner, extracted | no negative slack | -0.916 ns, 165 endpoints (R21); -1.757 ns, 276 endpoints (R20); -3.972 ns after the ECO stage, TNS -2,811 ns (R20, `build/c20`, measured in a session of its own); -0.091 ns at global route (R21), -0.339 ns (R18 to R20) | signoff slack |
| Hold, both modes | no negative slack | function -0.027 ns on 8 endpoints, scan shift -0.051 ns on 11 endpoints, both at the fast corner (R21) | signoff slack |
| Slew and capacitance | none over | 80 pins over in slew, 10 in capacitance at the slow corner, 5 and 2 at the typical corner, none at the fast corner (R21; R20 had 197 and 133 at the slow corner) | signoff electrical |
| Port buffers | every port buffered | passes (R20, R21) | signoff electrical |
| Scan shift, final netlist | every chain | 8 of 8 chains (R21) | `make scan_sim_final` |
| Clock-pin slew, typical corner | 150 ps | passes (R21); 161.13 ps on 2 pins (R20) | signoff clocks |
| clk_core insertion, every sink | 2.7 ns or less | 2.781 ns slow, passes fast (R21); 2.761 ns slow (R20) | `make clock-targets` |
| clk_core skew, unscheduled sinks | 0.6 ns or less | 0.413 ns slow (R21) | `make clock-targets` |
| SRAM clock lead | 0.9 ns slow, 0.43 ns fast, within 0.15 ns | every bank within, 0.919 to 1.003 ns slow (R21) | `make clock-targets` |
| clk_smp against the transfer registers | 0.5 ns or less | skew 0.140 ns, worst pair 0.254 ns slow (R21) | `make clock-targets` |
| Hold buffers | 8 % of cell area or less | 1.464 % (R21) | `make clock-targets` |
| Static IR drop | 3 % per rail | passes (R20, R21) | signoff ir |
| LVS | clean | passes (R20, R21) | signoff lvs |
| DRC, kit deck | clean | main rules clean (R20, R21, release runs); all 862 rules with the extra ones clean on R20's GDS (`--only drc`, 3 h 16 min); density not checked | signoff drc |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL with `--release`, 26 checks passed; slack, electrical and record fail, and clocks only because its pending row no longer fails (R21, without the ECO stage; signoff/pending rewritten after it, sign-off not rerun); R20: SIGNOFF FAIL, 26 checks passed | `build/c21/mbf_tile/signoff/route`, `runs/r21-signoff.txt` |

## Closed and open

Closed:

* The floorplan keeps every bank's logic in its own channel; global routing converges on it (R11b, R13, R14, R16 to R20), detailed routing ends with no violation (R11d, R13, R14, R20) and no antenna net, and LVS, DRC on the kit's main rules and static IR drop pass (R14, R20).
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.
* Bank pin edges lie on the Metal2 tracks, and the floorplan check requires it and passes on R20's final DEF.
* The SRAM clock branch has an arm per pair; every bank's lead is within 0.15 ns of plan at both corners on R20's extracted parasitics.
* The final database carries the kit's SRAM view (sign-off's macros check passes), and the scan_en bound lives in a flow-only SDC, so sign-off's function mode has no exception that matches nothing.
* Wire estimates take the corners' RC (111 % slow, 89 % fast), as extraction does.
* Hand-off views (`make views`) with a standalone SDC per mode and an abstract LEF with the antenna areas of every signal pin, built from R14's final database at commit 078a530: the standalone SDC gives the project's port slacks within 3.1 ps, and every view reads back. The skew schedule (`make skew-schedule`) and the integration notes carry R14's figures.
* On R20's and R21's final netlists and grids the scan shift passes through all eight chains (`make scan_sim_final`) and the committed supply feed points match (`make power-sources-check`), at commits 9baed81 and 419bf34.
* The global route stage removes the rebuffer chains that its repair strings, in a second session (R17: -0.399 ns at global route, against R16's -0.704 ns through a 25-cell chain).
* The committed flow rebuilds every stage from a clean checkout: R19 (eight threads) gave R18's global-route figures to the last digit (-0.339 ns, hold +0.050 ns, overflow 0, 3,000,918 um2), and R20 repeated them, then routed to zero violations after 14 iterations (2 h 06 min at 11 threads) and three antenna rounds (1,173 nets, 31, 1, then none; 1 h 17 min).
* Every `scan_in` port is buffered: sign-off's port buffer item passes on R20.
* The global route stage's electrical repair keeps a 20 % margin on slew and capacitance (R21): global route ends at -0.091 ns (R18 to R20: -0.339 ns), within the 0.1 ns that detailed routing should start from, with no overflow, and the routed database at -0.990 ns on the final stage's report (R20: -1.811 ns).
* The ECO stage's detailed route converges on R14 once the routed database is extracted in a session of its own (`build/c14`: 13,149 violations at 30 % of the first iteration, where the runs that extracted in the router's session had about 500,000, then down to 0), and its antenna rounds converge once the congestion marks come off the guides before each detailed route (`build/c14b`: 153 nets, then 7, then none, each round routed to 0 violations).

Open (each sign-off miss in `signoff/pending` with its figure):

* The ECO stage makes the design worse. On R20 (`build/c20`, commit f2c9906, 2 h 57 min) it buffered 253 nets, resized 382 cells, buffered 13 weak drivers and put in 726 hold buffers, rerouted 9,460 nets to zero violations and left 1 antenna net; measured in a session of its own (`flow/eco_report.tcl`, its first run) setup went from -1.811 ns to -3.972 ns (TNS -2,811 ns), slew pins over from 184 to 298 and capacitance pins from 124 to 163, with hold met at both corners. The cause read (diagnostics E23 and E24, record R20): the electrical repair reads `EST-0027 no estimated parasitics` and judges the nets that it makes without wire, so 105 of its 109 `wire` buffer nets carry over 0.1 pF (a `buf_1` 1,043 um from its only load, 0.871 pF); and the incremental global route gave 2,664 nets new guides, 521 of them more than twice as many boxes (E25), while counting about half the routing resources of the global route stage (1.81 M against 3.40 M), so 374 nets grew by over 20 fF (one from 0.043 to 0.421 pF within a 13 x 181 um box). Why the incremental route sees so few resources was not read. R14's -13.318 ns is thus not an artefact of extracting in the router's session. The final stage now takes the routed database (`FINAL_INPUT` = `5_route`); a stage that repairs only what it can judge on extracted parasitics has not been written.
* Setup repair on extracted parasitics cannot insert buffers (RSZ-0075, every rebuffering fails), which is why the stage buffers weak drivers itself; how much that gains is not measured.
* Routed timing on R21 without the ECO stage: setup -0.916 ns on 165 endpoints (weak gates of the lane window select on long routed nets: the worst, a `nand3_1`, drives 0.201 pF at 2.709 ns of slew), hold -0.027 ns on 8 function endpoints (clk_smp to transfer registers) and -0.051 ns on 11 scan-shift endpoints at the fast corner, and 80 slew and 10 capacitance pins over at the slow corner, 5 and 2 at the typical corner. R20 without the margin had -1.757 ns on 276 endpoints, 197 and 133 pins.
* The global-route estimate understates long nets: on R20 (diagnostic E22, 4,726 nets) nets estimated over 80 fF extract 16 % higher at the median, while the total wire capacitance agrees within 2 %. R21's 20 % margin in the global-route stage's electrical repair cut the routed misses by about half, but nets of the lane window select still extract over the limit; a larger margin on those nets, or a corrected estimate, has not been tried.
* clk_core insertion: 2.781 ns at the slow corner against 2.7 (R21; 2.761 on R20, 2.756 on R14), 2.321 ns on the clock-tree stage's estimate. The routed latency runs past the tree's estimates (record R14 routed, section Routed clock latency).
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
