# mbf_tile

`mbf_tile` is a 32-element receive micro-beamformer tile for a matrix-probe ASIC, in IHP SG13G2 at 140 MHz. It stores the last 256 samples of each element in eight single-port 256x64 SRAMs and forms, every sample period, eight partial beams for each of its two 4x4 subapertures by delay, quarter-sample interpolation and summation. It delivers two 16-bit partial beams per core cycle to the chip's beam-sum chain and is steered over APB. The block is hardened flat in a frozen outline of 2683.20 x 1697.22 um.

![routed tile](runs/r31-routed-small.png)

Run R31's final database: the eight SRAMs stand upright against the north edge in facing pairs, each channel holding its pair's bank logic and opening south onto the lanes, the request pass and the sample capture (implementation plan, section Floorplan).

**Status: release 1.2 (tag `v1.2`), signed off at the current RTL.** RTL f2f87fa mends two faults of the APB side against `rst_core_n` (design review, cases A-1 and A-2). Run R31 (`build/c31`) takes run R26's routed database (flow commit 130ede4, clock nets routed first in global route) through two ECO rounds: R27's at flow commit 7ade567, which keeps rerouted nets in their old corridor, moves a tie cell to the SRAM pin it drives and gives registers on inner clock-tree nets a buffer of their own, and a second at flow commit 4408710, which times with sign-off's Liberty, resizes without pin swaps, buffers weak drivers on every path below the setup margin and clocks two registers later (records R27 to R31). `signoff run --release` on R31 (`runs/r31-signoff.txt`, commit 4408710): **SIGNOFF PASS**, 30 checks passed, setup +0.026 ns, hold +0.035 ns; its views, skew schedule and integration-note figures come from R31 (release notes, section Release 1.2). Release 1.1 (tag `v1.1`, run R24, RTL 15eb732) passed `signoff run --release` with SIGNOFF PASS, 30 checks passed (`runs/r24-signoff.txt`), but has both faults (release notes, section Known faults of release 1.1). Release 1.0 (tag `v1.0`, run R23) was not signed off.

## Targets and results

Figures name their run. Bench, coverage and mutant figures come from `signoff run --only lock,design,bench,coverage,mutants` at commit 2f9688d on RTL f2f87fa, and R31's release sign-off gave the same verdicts. The R31 column is the current RTL: R25's stages from a clean checkout (flow commit 7e17fe9) up to scan stitching, the tree, global and detailed route of R26 (flow commit 130ede4, `build/c26`), R27's first ECO round (flow commit 7ade567) and R31's second round with the final stage (flow commit 4408710, `build/c31`; records R25 to R31); its sign-off figures come from `signoff run --release` at commit 4408710, and its project checks from `make -k project-checks` at flow commit 4408710. The R24 column is release 1.1 on RTL 15eb732 (records R21 to R24; sign-off at commit 6767769, project checks at commit e48b49a).

| Target | Limit | R31, RTL f2f87fa | R24, release 1.1 | Source |
|---|---|---|---|---|
| Partial beams per core cycle | 2.0 or more | 2.0 | 2.0 | signoff bench |
| Latency | 22 cycles or less | 22 | 22 | signoff bench |
| Coverage, lines and branches | 90 % | 100 % and 99.6 % | 100 % and 99.6 % | signoff coverage |
| Mutants caught, all and control | 85 % and 70 % (signoff's bars) | 93.3 % and 90 % | 93.3 % and 90 % | signoff mutants |
| Global-route overflow | none | 0 | 0 | route logs |
| Detailed route, antennas | zero | 0, 0 | 0, 0 | route logs, signoff routing and antenna |
| Setup, slow corner | no negative slack | +0.026 ns | +0.053 ns | signoff slack |
| Hold, function and scan shift | no negative slack | +0.035 ns, fast corner, both modes | +0.029 ns, fast corner | signoff slack |
| Slew, capacitance, fanout | none over | none at any corner | none at any corner | signoff electrical |
| Clock-pin slew | 150 ps | 135.4 ps | 138.9 ps | signoff clocks |
| Static IR drop | 3 % per rail | 0.144 % (worst rail) | 0.144 % VDD, 0.105 % VSS | signoff ir |
| Power, function workload | reported | 171.8 mW | 171.7 mW | signoff power |
| clk_core insertion | 2.7 ns | **2.768 ns** slow, fast passes | **2.782 ns** slow, fast passes | `make clock-targets` |
| clk_core skew, SRAM leads, clk_smp skew and pairs, hold buffers | as planned | all pass (skew 0.453 ns, hold buffers 1.691 %) | all pass (skew 0.419 ns, hold buffers 1.582 %) | `make clock-targets` |
| clk_smp offset to the transfer registers | 0.10 ns, within 0.15 | 0.215 ns slow, 0.070 ns fast: pass | -0.014 ns slow, -0.030 ns fast (skew schedule); not compared by the check then | `make clock-targets` |
| LVS, DRC (590 release rules) | clean | pass | pass | signoff |
| Scan shift, final netlist | every chain | 8 of 8 | 8 of 8 | `make scan_sim_final` |
| Release sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | `runs/r31-signoff.txt`, `runs/r24-signoff.txt` |

## Closed and open

Closed:

* A `COMMIT` write with `GO` now completes only once the core has kept the commit, and with `pslverr` when the core reset drops it, and the counter snapshot keeps its values through `rst_core_n` (RTL f2f87fa, design review A-1 and A-2). The bench drives `rst_core_n` against both at chosen times (`core_reset_read`), and both tests fail on RTL 15eb732.
* The clock-target check compares the `clk_smp` offset with its plan at each corner, and the ECO stage trims that offset on extracted parasitics (design review A-3, DR-8). On R31's final database the offset is 0.215 ns slow and 0.070 ns fast against 0.10 +- 0.15 ns, so it passes at both corners. `make clock-targets-fail-demo` on R25's database before the tree fails the check as it should, the offset among the misses (-47.819 ns, `make clock-targets-fail-demo BUILD=build/c25/mbf_tile` at commit 608e38c).

* The global-route stage routes the clock nets first and the other nets round them, one track reserved per clock wire (`flow/clock_first.tcl`). On R25's database the clock nets then keep the length they have when routed alone, and hold before repair reads +0.025 ns against -0.297 ns (E37 to E39, record R25); R26's global route needed 57 hold buffers and ended with hold +0.050 ns (record R26).
* The floorplan keeps every bank's logic in its own channel. Global routing converges on it with no overflow, and detailed routing and the antenna rounds end with no violation (R20, R21, R24).
* Release sign-off passes on R31, the current RTL (SIGNOFF PASS, 30 checks; setup +0.026 ns, hold +0.035 ns, slew, capacitance and fanout met at every corner, LVS and DRC clean), and on R24 (release 1.1).
* The ECO stage repairs on extracted parasitics. Its incremental route takes no layer reserves on top of the routed wires (E33), scan-shift hold comes from a session with the shift constraints alone, and slew and capacitance (SRAM and cell outputs) are repaired to 10 % under their limits. A net that its incremental route sends on a detour gets its old guides back, joined to pins that moved (on R27 114 nets, against R26's `_026052_` at 2,394 um over a 401 um span); a tie cell moves to the SRAM pin it drives when that pin misses its fast-corner slew limit; a register on an inner clock-tree net gets a buffer of its own. A second round repairs on the first round's extracted wire. The stage times with sign-off's Liberty, resizes without pin swaps (which it judged without the swapped pins' wire), buffers weak drivers on every path below its setup margin, and clocks a register later by up to three buffers where resizing leaves it short and its own paths have room. Setup at sign-off went from -1.064 ns (R26) through -0.151 ns (R28) to +0.026 ns (R31; records R27 to R31).
* The hand-off views (`make views`) carry one standalone SDC for each mode and corner, which gives the project SDC's port slacks exactly (0.0 ps on R31's views), and every view reads back.
* The plan corrects the planned size to the measured 90,738 cells, and the specification's limits with the frozen outline are in `signoff/`.

Open:

* Setup margin at sign-off is 0.026 ns on R31 (`lane_window_data[55]`, from bank 6's `frame_slot[7]`). The flow's extraction reads the worst paths 0.04 to 0.07 ns worse than sign-off's (record R31).
* The flow's stages before the ECO time with the kit's cell Liberty (revision 0.1.4) and sign-off, and the ECO stage, with the IHP platform's (revision 0.1.3), which gives no input-capacitance ranges. On the kit's views R28's layout read up to 0.17 ns worse than sign-off (E51, record R29 to R31). The hand-off timing views are built with the kit's. Which revision is nearer the silicon is not known here.
* R31's first ECO round is R27's, run at flow commit 7ade567 with the kit's Liberty and pin swaps; its stamp was rewritten for the ECO scripts of 4408710 so that only the second round ran. A build of 4408710 from a clean checkout runs both rounds with the current rules; that has not been run.
* The useful-skew buffers of the ECO stage (four `buf_2` on two registers on R31) are counted by the clock-target check among the unscheduled sinks.
* The ECO stage's `clk_smp` trim added one buffer on R26 and again on R27 although both corners were already within 0.15 ns of plan; on its estimate the worse corner moved from 0.088 to 0.097 ns off plan, and R31's final offset is 0.215 ns slow (within its tolerance). It stops only when either corner is within 0.04 ns.
* The tree stage's `clk_smp` delay steps range from 0.02 to 0.26 ns at the slow corner. A step that leaves the worse corner farther from the plan is now taken back (on R26 the twelfth, which went from 0.083 ns short to 0.178 ns past), and the ECO stage can add delay but not take it away.

* clk_core insertion 2.768 ns against 2.7 at the slow corner on R31 (R28 2.768, R26 2.765, R14 2.756, R21 2.781, R23 2.783, R24 2.782). It comes from the SRAM lead of 0.9 ns over the register mean and the spread of the register tree, and only a new tree and route can change it (`signoff/pending`).
* The whole sign-off run without `--release` was not run on R31. On R24 it passed every check but DRC; its DRC with the kit's extra rules (862 in all, which passed on R23) had not ended when it was stopped, so it has no verdict (`runs/r24-signoff.txt`).
* `make signoff` from a clean checkout was not run. The stages to GDS took about 12 hours over several sessions (R20 to R24), and a whole sign-off run with the extra DRC rules over 2 hours.
* Some margins are thin at R31's sign-off: bank 7's SRAM data input `A_DIN[56]` at 0.5932 ns of slew against 0.5952 (slow corner), and setup +0.026 ns.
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
