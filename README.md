# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r23-routed-small.png)

Run R23's final database: the eight SRAMs stand upright against the north edge in facing pairs, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: not signed off.** Release 1.0 (tag `v1.0`) is run R23, not signed off. `signoff run --record` (a whole run, not `--release`) on R23 at commit 74e30ad ended SIGNOFF FAIL: 27 checks passed, among them LVS, DRC with all 862 rules including the kit's extra ones (no marker; density not checked), IR, routing, antennas, clocks, gate-level simulation and equivalence. Setup (-0.373 ns on 107 endpoints) and scan-shift hold (-0.051 ns on 4 endpoints) fail, slew and capacitance are open (14 and 3 pins at the slow corner), and slack and record also failed on pending rows that R23 no longer needs (function-mode hold, R1's record); the run wrote its figures to `runs/signoff.csv` (`runs/r23-signoff.txt`). `signoff run --release` on R23, run alone afterwards from a checkout of `v1.0`, ended SIGNOFF FAIL with the same 27 checks passed and slack, electrical and record failed (record only on its stale pending row).

## Targets and results

Figures name their run. Bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` on RTL 15eb732 (run S1) and agree with the release run. Layout figures come from run R23: R20's stages from a clean checkout (commit 48318ee) up to scan-shift hold, R21's global and detailed route (commit d505b02), then the ECO stage at commit 5b9cad3 and the final stage, all in `build/c23` on RTL 15eb732 (records R21, R22 and R23). Sign-off figures come from the whole `signoff run --record` on R23 at commit 74e30ad and agree with `signoff run --release` at `v1.0` (`runs/r23-signoff.txt`); the clock targets come from `make clock-targets` at commit 74e30ad.

| Target | Limit | Measured (R23) | Source |
|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | bench (S1; bench passes on R23) |
| Latency | 22 cycles or less | 22 | bench (S1) |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | signoff coverage (S1) |
| Global-route overflow | none | 0 | route logs (R21, R23 ECO) |
| Detailed route, antennas | zero | 0, 0 | route logs, signoff routing and antenna |
| Setup, slow corner | no negative slack | -0.373 ns, 107 endpoints (R21 -0.916) | signoff slack |
| Hold, function mode | no negative slack | met | signoff slack |
| Hold, scan shift | no negative slack | -0.051 ns, 4 endpoints, fast corner | signoff slack |
| Slew and capacitance | none over | 14 and 3 pins at the slow corner; typical and fast pass | signoff electrical |
| Clock-pin slew | 150 ps | passes | signoff clocks |
| clk_core insertion | 2.7 ns | 2.783 ns slow, fast passes | `make clock-targets` |
| clk_core skew, SRAM leads, clk_smp, hold buffers | as planned | all pass (skew 0.418 ns, hold buffers 1.582 %) | `make clock-targets` |
| LVS, DRC (862 rules), IR | clean | pass | signoff |
| Scan shift, final netlist | every chain | 8 of 8 | `make scan_sim_final` |
| Whole sign-off, release sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 passed, both | `runs/r23-signoff.txt` |

## Closed and open

Closed:

* The floorplan keeps every bank's logic in its own channel. Global routing converges on it with no overflow, and detailed routing and the antenna rounds end with no violation (R20, R21, R23).
* LVS, DRC on the kit's main rules, static IR drop, routing, antennas, gate-level simulation, equivalence, the SRAM view and the port buffers pass sign-off (R23).
* Function-mode hold, clock-pin slew, and every clock-tree target but one (register skew, SRAM leads, clk_smp alignment, hold buffers at 1.582 %) pass (R23).
* The ECO stage repairs on extracted parasitics without breaking what it cannot judge: slew and capacitance by driver, each buffered net judged on its own extracted wire, unchanged cells locked, and the changed nets' wires freed before the incremental global route starts (records R22 and R23).
* The hand-off views (`make views`) carry one standalone SDC for each mode and corner, which gives the project SDC's port slacks exactly (0.0 ps, R21's views), and every view reads back (R23's views built at commit 74e30ad).
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.

Open (each sign-off miss in `signoff/pending` with its figure and cause):

* Setup -0.373 ns: nets that the ECO stage reroutes still come out longer than before it (record R23); the worst register's net grew from 0.241 to 0.376 pF.
* Scan-shift hold -0.051 ns on 4 endpoints: the function mode's hold exceptions hide them from the ECO stage (E31), and reading the shift SDC first does not work (E32).
* Slew and capacitance: 14 and 3 pins at the slow corner, among them SRAM `A_DOUT` pins at 69 fF against 64.
* clk_core insertion 2.783 ns against 2.7 at the slow corner (R14 2.756, R21 2.781).
* `make signoff` from a clean checkout was not run: the stages to GDS took about 12 hours over several sessions (R20 to R23), and a whole sign-off run with the kit's extra DRC rules over 2 hours, which do not fit one session.
* Four mutants survive, each with a written argument that no port shows it (record and earlier notes).

## Tools

The sign-off is the installed `signoff` command, which the project needs and does not include. Only SIGNOFF PASS counts as signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow's IHP SG13G2 platform files in `$FLOW_HOME` (RC figures, extraction rules, stream layer map).

## Test and build

The test command, which `.ci/run` calls:

    make ci

It runs the unit tests of the project's scripts, the bench with coverage and mutants through `signoff`, the four-state check, the reset-use netlist check, and the flow through global placement, followed by the floorplan check and `signoff run --early` on the placed database.

`make gds` builds every stage from a clean checkout into `build/mbf_tile/`: synthesis, floorplan, pins, scan flops, power grid, placement, scan stitching, clock tree, scan-shift hold, global route with repair, detailed route with antenna rounds, the ECO stage (extraction, a plan pass and an apply pass, and a measurement of the result), and the final database with its DEF, netlists, abstract and SPEF per corner, and `final.gds`. Each stage reruns only when the content of its inputs or settings changes. `make signoff` then runs the whole `signoff run` and the project's own checks (`make project-checks`). `make views` builds the hand-off views, and `make skew-schedule` and `make port-clock-arrival` the figures of the skew schedule and the integration notes.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | self-checking testbench and its cases, generated by `model/gen_cases.py` |
| `model/` | reference model of the specification |
| `tests/` | unit tests of the project's scripts, the scan shift bench and the four-state Icarus check |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, and their settings (`flow/settings.mk`) |
| `scripts/` | the project's own checks, reports, GDS streaming, the supply feed-point generator and the ECO's SPEF rewrite |
| `signoff/` | sign-off configuration, the locked limits, the generated supply feed points and the pending list |
| `doc/` | plan, interface, integration notes, skew schedule, release notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
