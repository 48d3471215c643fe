R27 and R28: the ECO stage keeps rerouted nets in their corridor, and a second round
===================================================================================

Both runs start from R26's routed database (``5_route.odb``, RTL f2f87fa, flow commit 130ede4,
record R26), copied with its stage stamps into a folder of its own, and build only the ECO
stage and what follows. R26's sign-off failed on four counts that its ECO stage made or left
(record R26): nets that its incremental global route sent far past their span, a tie cell far
from the SRAM mask input it drives, a register on an inner net of the clock tree, and two
register outputs just over their capacitance limit.

Changes to the ECO stage (flow commit 7ade567)
----------------------------------------------

* Detoured nets get their old guides back (``flow/guides.tcl``, section Detours). After the
  incremental route, a net that it routed again and whose new guides reach more than 1.25 times
  as far as its old ones plus 100 um gets the old guides, where its own old wire was. A pin that
  now lies outside them (a resized cell that legalization moved, a buffer that took over the
  net, a diode) is joined to the nearest old Metal2 guide by guides of its own, up to six routing
  cells away. The same rule runs after each antenna round's repair. Diagnostic E47 replayed the
  rule on R26's databases: 118 of the 682 planned nets would get their old guides, 96 of them
  with such joins; ``_026052_`` would go back from 3,509 um of guides to 1,426 um.
* A tie cell whose only load is an SRAM input over its slew limit at the fast corner moves next
  to that pin (``eco_move_sram_ties``).
* A register on an inner net of the clock tree (``clknet_L_I_0_*``, which also drives the next
  level's buffers) gets a ``buf_2`` of its own at its clock pin. Diagnostic E46 found three on
  R26 (all ``shared_clk``); every child buffer of the failing one's net already drives 8 loads,
  the fanout limit, so moving the register to a leaf net was not possible. Their nearest hold
  slack at sign-off on R26 was 0.28 to 0.39 ns at the fast corner.
* Standard-cell outputs keep the stage's 10 % capacitance margin against their own limit in the
  slow library (0.3 pF for every drive-1 cell); before, only SRAM outputs had it.

R27: one round (flow commit 7ade567, ``build/c27``)
---------------------------------------------------

``make BUILD=build/c27/mbf_tile NUM_THREADS=8 gds`` from the worktree of 7ade567, 11:00 to 11:58
on the machine's clock; only the ECO, final and GDS stages ran.

* The stage's repair ran as on R26 up to its reroute: 833 planned nets, the ``clk_smp`` trim
  again added one ``buf_4`` (0.041 and 0.088 ns short before it, -0.097 and 0.032 ns after), the
  three registers on inner tree nets got their buffers, ``_135900_`` (the tie on bank 5's
  ``A_BM[32]``) moved beside the macro, and 52 cell outputs over the lowered capacitance limit
  joined the electrical repair (131 drivers, 64 resized, 66 buffered). On the old wire:
  setup +0.052 ns after resizing, hold +0.020 ns.
* After the incremental route 114 nets routed again on a detour got their old guides back, 91
  with joins to moved pins, and 354 kept their new guides; the antenna rounds gave 6 more nets
  their old guides. Detailed route and two antenna rounds ended with no violation and no
  antenna net.
* Measured after the stage (``eco_report``, extracted again): setup -0.247 ns, TNS -1.008 ns
  (R26: -1.155 and -3.3 ns), hold +0.019 ns. The worst path runs through the request pass's tap
  logic to ``u_memory.u_request_pass.tap_out_of_range[26]_reg``. Still over a limit:
  ``u_memory.g_bank[1].u_bank.u_ram.u_macro/A_ADDR[1]`` at 0.73 ns of slew against 0.60 ns, and
  ``g_beam[7].g_subaperture[0].g_lane[0].u_lane.handoff_line_count[5]_reg/Q`` at 0.33 pF against
  0.30.

A round judges every net it routes again on that net's old wire, so what the reroute adds is
seen only after it. Hence the second round.

R28: two rounds (flow commit b648d98, ``build/c28``)
----------------------------------------------------

Flow commits bf9d5fc and b648d98 let the ECO scripts take their folder, input and output
(``ECO_WORK``, ``ECO_INPUT``, ``ECO_OUTPUT``) and add a second round (``make eco2``:
``5_1_eco.odb`` in, ``eco2/`` and ``5_2_eco.odb`` out), from which the final stage now starts.
The first round's behaviour is unchanged; only where it reads and writes its files is given
from outside. R28's first round is R27's: ``build/c28`` is a copy of ``build/c27``, and its ECO
stamp was written again by ``make`` for the new scripts and given back the time of R27's, so
that ``make BUILD=build/c28/mbf_tile NUM_THREADS=8 gds`` (from the worktree of b648d98) ran only
the second round, the final stage and the GDS. A clean build at b648d98 runs the first round
itself; that has not been run.

Stages, 14:47 to 15:26 on the machine's clock:

* Second round, on the first round's database extracted again (``logs/eco2*.log``,
  ``eco2/reports``): setup -0.247 ns before it; 5 drivers for slew and capacitance (2 resized,
  3 buffered), 13 driver buffers, then resizing with 22 pin swaps read +0.041 ns, and 2 hold
  buffers (+0.020 ns). 109 nets routed again: 4 got their old guides back, all with joins, and
  28 kept their new guides. Detailed route 112, 3, 0 violations; one antenna round of one net,
  then none.
* Measured after the round (``eco_report``, extracted again): setup -0.254 ns, TNS -0.698 ns, on
  the same endpoint as after R27's round, ``u_memory.u_request_pass.tap_out_of_range[26]_reg``;
  hold +0.020 ns. The last cell on that path, ``_132448_`` (``nand4_1``), had its inputs A and D
  swapped by the round's repair (``final.v`` of R27 and R28). The extracted parasitics hold a
  node for each pin, so a swapped input finds none on its new net and the repair judges it
  without that net's wire: the +0.041 ns was not real. Flow commit 391ebba turns pin swaps off
  in the stage's setup repair; it has not been run.
* Final stage and GDS: ``final.odb``, ``final.gds``, the layout picture
  ``runs/r28-routed-small.png``.

Sign-off
--------

``signoff run signoff/mbf_tile.toml --release -D build=/var/cache/mbf_build/c28/mbf_tile -j 11``
from ``/work/main`` at commit e879eaf, started 15:26 on the machine's clock. Check lines are in
``runs/r28-signoff.txt``. It ended SIGNOFF FAIL at 15:48: 28 checks passed (LVS, DRC on the 590 release rules, antennas, IR 0.14 % on the worst rail, hold +0.035 ns at the fast corner in both modes, power 171.8 mW, clock-pin slew 135.4 ps), two failed (slack and record: the run record holds R24's setup slack and excepted endpoints), and frozen, rebuilt, levels and faults had nothing to judge. The kit's extra DRC rules were not run (a release of this size) and density was not checked.

* slack fails: setup -0.151 ns at the slow corner in function mode, 2 of 38,099 endpoints, 0.164
  ns in all (R26: -1.064 ns, 8 endpoints). The worst path runs from
  ``u_memory.g_bank[2].u_bank.frame_slot[6]_reg`` to
  ``g_beam[0].g_subaperture[0].g_lane[1].lane_window_data[22]_reg``; its largest step is
  ``_092314_`` (``nand3_1``) driving 150.6 fF with 2.038 ns of slew and 1.817 ns of delay.
* electrical passes (19 of 19), so the capacitance margin on cell outputs and the tie cell moved
  to bank 5's ``A_BM[32]`` took up R26's electrical misses.
* clocks passes (22 of 22): the registers on inner tree nets, with a buffer of their own, no
  longer miss the 150 ps clock-pin slew at the typical corner.

Project checks
--------------

``make -k BUILD=build/c28/mbf_tile NUM_THREADS=4 project-checks`` from the worktree of b648d98:
clock targets 13 of 14 at the slow corner (the latest ``clk_core`` sink at 2.768 ns against 2.7,
the pending row; skew 0.453 ns, ``clk_smp`` offset 0.216 ns) and 14 of 14 at the fast one
(``clk_smp`` offset 0.070 ns); scan shift 8 of 8 chains; floorplan and power sources pass.

What is open
------------

* Setup: two endpoints at sign-off, -0.151 ns. Next: the second round again with flow commit
  391ebba (no pin swaps), from R28's first-round database, then final stage and sign-off. The
  driver-buffer step passed ``_092314_`` (a ``nand3_1`` with 1.817 ns of delay at sign-off); why
  it was not over the step's 0.6 ns on the flow's extraction has not been read.
* The ``clk_smp`` trim again added one buffer with both corners within 0.15 ns of plan; the
  offset passes (0.216 ns slow).
* The clean-build path at b648d98 or later (first round run by ``make`` itself) has not been run.
* The run record is R24's until a layout of the current RTL passes.
