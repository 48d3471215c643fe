# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r32-routed-small.png)

Run R32's final database: the eight SRAMs stand upright against the north edge in facing pairs, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: a build from a clean checkout signs off at the current RTL (run R32); release 1.2 (tag `v1.2`, run R31) is the last tagged release.** RTL f2f87fa mends two faults of the APB side against `rst_core_n` (design review, cases A-1 and A-2). Run R32 (`build/c32`) built every stage from an empty build folder: the stages up to the detailed route from commit 7c734fb, the two ECO rounds, the final stage and the GDS from commit 668a2d3, whose flow differs from 7c734fb only in the ECO stage (record R32). `signoff run --release` on R32 (`runs/r32-signoff.txt`, commit bdd0ea1): **SIGNOFF PASS**, 30 checks passed, setup +0.015 ns, hold +0.006 ns, no slew, capacitance or fanout pin over at any corner. Release 1.2 (R31, commit 4408710) also passed `signoff run --release`, but R31's first ECO round came from an older flow (flow commit 7ade567), and a build of release 1.2's commit from a clean checkout misses the slew limit at one SRAM input (record R32); its views, skew schedule and integration-note figures come from R31 (release notes, section Release 1.2). Release 1.1 (tag `v1.1`, run R24, RTL 15eb732) passed `signoff run --release` but has both faults (release notes, section Known faults of release 1.1). Release 1.0 (tag `v1.0`, run R23) was not signed off.

## Targets and results

Figures name their run. Bench, coverage and mutant figures in the R32 column come from `signoff run --release` on R32 at commit bdd0ea1 (RTL f2f87fa); those in the R31 column from `signoff run --only lock,design,bench,coverage,mutants` at commit 2f9688d on the same RTL, with which R31's release sign-off agreed in its verdicts. The R32 column is what `make` builds now: every stage from a clean checkout (record R32); its sign-off figures come from `signoff run --release` at commit bdd0ea1 and its project checks from `make -k project-checks` at the same commit. The R31 column is release 1.2 on RTL f2f87fa (records R25 to R31; sign-off and project checks at commit 4408710).

| Target | Limit | R32, clean checkout | R31, release 1.2 | Source |
|---|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | 2.0 | signoff bench |
| Latency | 22 cycles or less | 22 | 22 | signoff bench |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | 100 % and 99.6 % | signoff coverage |
| Mutants caught, all and control | 85 % and 70 % (signoff's bars) | 93.3 % and 90 % | 93.3 % and 90 % | signoff mutants |
| Global-route overflow | none | 0 | 0 (R26's route) | route logs |
| Detailed route, antennas | zero | 0, 0 | 0, 0 | route logs, signoff routing and antenna |
| Setup, slow corner | no negative slack | +0.015 ns | +0.026 ns | signoff slack |
| Hold, function and scan shift | no negative slack | +0.019 ns and +0.006 ns, fast corner | +0.035 ns, fast corner, both modes | signoff slack |
| Slew, capacitance, fanout | none over | none at any corner (worst SRAM input 0.4836 ns against 0.5952, slow) | none at any corner (worst SRAM input 0.5932 ns against 0.5952, slow) | signoff electrical |
| Clock-pin slew | 150 ps | 143.7 ps | 135.4 ps | signoff clocks |
| Static IR drop | 3 % per rail | 0.144 % VDD, 0.094 % VSS | 0.144 % (worst rail) | signoff ir |
| Power, function workload | reported | 171.7 mW | 171.8 mW | signoff power |
| clk_core insertion | 2.7 ns | **2.765 ns** slow, fast passes | **2.768 ns** slow, fast passes | `make clock-targets` |
| clk_core skew, SRAM leads, clk_smp skew and pairs, hold buffers | as planned | all pass (skew 0.446 ns, hold buffers 1.668 %) | all pass (skew 0.453 ns, hold buffers 1.691 %) | `make clock-targets` |
| clk_smp offset to the transfer registers | 0.10 ns, within 0.15 | 0.200 ns slow, 0.065 ns fast: pass | 0.215 ns slow, 0.070 ns fast: pass | `make clock-targets` |
| LVS, DRC (590 release rules) | clean | pass | pass | signoff |
| Scan shift, final netlist | every chain | 8 of 8 | 8 of 8 | `make scan_sim_final` |
| Release sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | `runs/r32-signoff.txt`, `runs/r31-signoff.txt` |

## Closed and open

Closed:

* A `COMMIT` write with `GO` now completes only once the core has kept the commit, and with `pslverr` when the core reset drops it, and the counter snapshot keeps its values through `rst_core_n` (RTL f2f87fa, design review A-1 and A-2). The bench drives `rst_core_n` against both at chosen times (`core_reset_read`), and both tests fail on RTL 15eb732.
* The clock-target check compares the `clk_smp` offset with its plan at each corner, and the ECO stage trims that offset on extracted parasitics (design review A-3, DR-8). On R31's final database the offset is 0.215 ns slow and 0.070 ns fast against 0.10 +- 0.15 ns, so it passes at both corners. `make clock-targets-fail-demo` on R25's database before the tree fails the check as it should, the offset among the misses (-47.819 ns, `make clock-targets-fail-demo BUILD=build/c25/mbf_tile` at commit 608e38c).

* The global-route stage routes the clock nets first and the other nets round them, one track reserved per clock wire (`flow/clock_first.tcl`). On R25's database the clock nets then keep the length they have when routed alone, and hold before repair reads +0.025 ns against -0.297 ns (E37 to E39, record R25); R26's global route needed 57 hold buffers and ended with hold +0.050 ns (record R26).
* The floorplan keeps every bank's logic in its own channel. Global routing converges on it with no overflow, and detailed routing and the antenna rounds end with no violation (R20, R21, R24).
* Release sign-off passes on R32, built from a clean checkout at the current RTL (SIGNOFF PASS, 30 checks; setup +0.015 ns, hold +0.006 ns, slew, capacitance and fanout met at every corner, LVS and DRC clean; DRC with the kit's extra rules, 862 in all, clean too), on R31 (release 1.2) and on R24 (release 1.1).
* The ECO stage holds every SRAM input under its own Liberty slew limit (0.5952 ns at the slow corner, 0.38 ns at the fast one) less the 10 % margin, as well as under the cells' default limit. On R32 the worst SRAM input at sign-off is bank 3's `A_DIN[13]` at 0.4836 ns against 0.5952 ns (record R32).
* The ECO stage repairs on extracted parasitics. Its incremental route takes no layer reserves on top of the routed wires (E33), scan-shift hold comes from a session with the shift constraints alone, and slew (at SRAM inputs against each pin's own limit) and capacitance (SRAM and cell outputs) are repaired to 10 % under their limits. A net that its incremental route sends on a detour gets its old guides back, joined to pins that moved (on R27 114 nets, against R26's `_026052_` at 2,394 um over a 401 um span); a tie cell moves to the SRAM pin it drives when that pin misses its fast-corner slew limit; a register on an inner clock-tree net gets a buffer of its own. A second round repairs on the first round's extracted wire. The stage times with sign-off's Liberty, resizes without pin swaps (which it judged without the swapped pins' wire), buffers weak drivers on every path below its setup margin, and clocks a register later by up to three buffers where resizing leaves it short and its own paths have room. Setup at sign-off went from -1.064 ns (R26) through -0.151 ns (R28) to +0.026 ns (R31; records R27 to R31), and is +0.015 ns on R32, whose two rounds both ran with the current rules (record R32).
* The hand-off views (`make views`) carry one standalone SDC for each mode and corner, which gives the project SDC's port slacks exactly (0.0 ps on R31's views), and every view reads back.
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.

Open:

* Margins are thin at R32's sign-off: setup +0.015 ns (`lane_window_data[55]`, from bank 6's `frame_slot[7]`, the same path as on R31 at +0.026 ns) and hold +0.006 ns in scan shift at the fast corner (`staging_element_enable[23]_reg` to `u_commit.capture_element_enable[23]_reg`); clock-pin slew 143.7 ps against 150. The flow's extraction reads the worst setup paths 0.04 to 0.07 ns worse than sign-off's (record R31; R32: +0.054 ns after the second round, +0.015 ns at sign-off).
* No release is tagged on R32. The release notes, the integration notes' figures, the hand-off views (`make views`) and the skew schedule are release 1.2's, from R31, and were not built from R32; R32's port clock arrivals at the slow corner (clk_core 2.321 ns, clk_smp 2.491 ns, pclk 1.423 ns, sign-off's figures) differ from R31's by up to 0.026 ns.
* Release 1.2's database (R31) is not what a clean checkout of its commit builds: R31's first ECO round is R27's, run at flow commit 7ade567 with its stamp rewritten. A build of 7c734fb from a clean checkout misses the slew limit at bank 7's `A_DIN[56]` (0.5971 ns against 0.5952 at the slow corner in both modes, from `make signoff` on a clean checkout of 7c734fb on two other machines, not repeated here; record R32).
* `make signoff` from a clean checkout has not been run here as one command. On R32 the stages to GDS (about 3.5 hours, 22:51 to 02:25 on the machine's clock), `signoff run --release` (SIGNOFF PASS), `signoff run --only drc` with the kit's extra rules (862 rules, no marker, 56 minutes) and `make -k project-checks` (the pending clock-target miss only) ran one after another; a whole sign-off run without `--release`, which `make signoff` starts, was stopped before a verdict to leave memory for the release run (record R32). Density was not checked.
* The flow's stages before the ECO time with the kit's cell Liberty (revision 0.1.4) and sign-off, and the ECO stage, with the IHP platform's (revision 0.1.3), which gives no input-capacitance ranges. On the kit's views R28's layout read up to 0.17 ns worse than sign-off (E51, record R29 to R31). The hand-off timing views are built with the kit's. Which revision is nearer the silicon is not known here.
* The useful-skew buffers of the ECO stage (four `buf_2` on R31 and on R32) are counted by the clock-target check among the unscheduled sinks, and the generated skew schedule does not list them.
* The ECO stage's `clk_smp` trim added one buffer on R26, R27 and R32 although both corners were already within 0.15 ns of plan (R32: 0.043 ns slow and 0.089 ns fast short); R32's final offset is 0.200 ns slow (within its tolerance). It stops only when either corner is within 0.04 ns.
* The tree stage's `clk_smp` delay steps range from 0.02 to 0.26 ns at the slow corner. A step that leaves the worse corner farther from the plan is taken back (on R26 and R32 the twelfth, which went from 0.083 ns short to 0.178 ns past), and the ECO stage can add delay but not take it away.
* clk_core insertion 2.765 ns against 2.7 at the slow corner on R32 (R31 2.768, R28 2.768, R26 2.765, R24 2.782). It comes from the SRAM lead of 0.9 ns over the register mean and the spread of the register tree, and only a new tree and route can change it (`signoff/pending`).
* The views' SPEF (release 1.2, R31) is the flow's own extraction, and their timing uses the kit's Liberty; with them the read-back reads setup -0.108 ns at the slow corner (sign-off +0.026 ns) and hold +0.019 ns at the fast corner (sign-off +0.035 ns), so a flat analysis with the delivered views sees a setup miss that sign-off does not.
* Four mutants survive, each with a written argument that no port shows it (record and earlier notes).

## Tools

The sign-off is the installed `signoff` command, which the project needs and does not include. Only SIGNOFF PASS counts as signed off. Besides it the flow uses Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the IHP SG13G2 kit in `$PDK_ROOT`, with the OpenROAD flow's IHP SG13G2 platform files in `$FLOW_HOME` (RC figures, extraction rules, stream layer map, and the cell Liberty that sign-off and the ECO stage read).

## Test and build

The test command, which `.ci/run` calls:

    make ci

It runs the unit tests of the project's scripts, the bench with coverage and mutants through `signoff`, the four-state check, the reset-use netlist check, and the flow through global placement, followed by the floorplan check and `signoff run --early` on the placed database.

`make gds` builds every stage from a clean checkout into `build/mbf_tile/`: synthesis, floorplan, pins, scan flops, power grid, placement, scan stitching, clock tree, scan-shift hold, global route with repair, detailed route with antenna rounds, two ECO rounds (each an extraction, a plan pass, an apply pass and a measurement of the result; the second starts from the first one's database), and the final database with its DEF, netlists, abstract and SPEF per corner, and `final.gds`. Each stage reruns only when the content of its inputs or settings changes. `make signoff` then runs the whole `signoff run` and the project's own checks (`make project-checks`). `make views` builds the hand-off views, and `make skew-schedule` and `make port-clock-arrival` the figures of the skew schedule and the integration notes.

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
