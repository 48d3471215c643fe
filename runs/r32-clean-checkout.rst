R32: every stage from a clean checkout, with SRAM inputs held under their own slew limit
========================================================================================

Run R32 builds RTL f2f87fa from an empty build folder (``build/c32``). The stages up to the
detailed route ran from a checkout of commit 7c734fb (``make BUILD=build/c32/mbf_tile route``,
eight threads and 14 for the detailed router, 22:51 to 01:15 on the machine's clock); the two ECO
rounds, the final stage and the GDS ran from commit 668a2d3 (``make BUILD=build/c32/mbf_tile
gds``, 01:15 to 02:25), whose only change to the flow is in the ECO stage's electrical repair
(below), so the stages before it are those of a clean checkout at 668a2d3 too. R32 is the first
run whose every stage, both ECO rounds included, comes from the current flow; R31's first ECO
round was R27's (record R29 to R31).

SRAM input slew
---------------

``make signoff`` on a clean checkout of 7c734fb, run on two other machines and not repeated
here, read bank 7's ``u_memory.g_bank[7].u_bank.u_ram.u_macro/A_DIN[56]`` at 0.5971 ns
of slew at the slow corner in both modes, against that pin's own limit of 0.5952 ns
(``max_transition`` in the SRAM's slow Liberty). R31 had the same pin at 0.5932 ns.

The ECO stage's electrical margin (``ECO_ELECTRICAL_MARGIN``, 10 %) was a design-wide
``set_max_transition`` under the cells' default limit of 2.507 ns. OpenSTA takes the lower of a
pin's Liberty limit and the design's, so the SRAM inputs, whose own limits are 0.5952 ns at the
slow corner and 0.38 ns at the fast one, were judged at those figures with no margin, and a pin
that the flow's extraction put just under its limit could come out over it at sign-off. On R32's
routed database, before the first round, the flow's extraction read that pin at 0.5818 ns: under
the library's 0.5952 ns, so the stage at 7c734fb would have left it. Its driver is
``_124488_``, an ``sg13g2_inv_1`` about 106 um (Manhattan) from the pin (placement after the
tree, ``3_1_shift_hold.odb``).

Flow commit 668a2d3: the stage reads each SRAM input's own ``max_transition`` from the corner's
SRAM Liberty and lists every SRAM input on a signal net whose slew at that corner is over its own
limit less the margin (0.5357 ns slow, 0.342 ns fast; 0.9 ns on ``A_DLY`` and ``A_BIST_EN``).
Those pins go to the same repair by driver as the other misses, and at the fast corner to the
tie-cell move.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to scan-shift hold (22:51 to 23:18)
     - 90,490 cells; the tree, its ``clk_smp`` delay loop (twelfth step taken back), 886 hold
       buffers and the 1,383 scan-shift hold buffers (shift hold +0.183 ns slow, +0.050 ns
       fast) as in R26, whose stages up to scan stitching came from R25's clean checkout
   * - global route (23:18 to 23:36)
     - clock nets first; no overflow; setup -0.653 ns, TNS -13.9 ns, hold +0.050 ns after
       repair, as R26
   * - detailed route and three antenna rounds (23:36 to 01:14, 14 threads)
     - no violation; 2 nets over the antenna ratio after the last round, which the ECO stage's
       own antenna rounds take up
   * - ECO round 1 (01:15 to 02:01)
     - on the routed database setup -0.964 ns (TNS -60.8 ns) and hold +0.027 ns at the fast
       corner, on the flow's extraction. SRAM inputs over their lowered limit: 1 at the fast
       corner (bank 5's ``A_BM[32]``, tied, whose tie cell moved to the pin) and 11 at the slow
       corner, among them bank 7's ``A_DIN[56]`` at 0.5818 ns; 128 drivers (62 resized, 65
       buffered), 182 driver buffers, 3 skew buffers; one ``clk_smp`` delay buffer (offset
       0.043 ns slow and 0.089 ns fast short of plan before it, 0.095 ns past and 0.033 ns
       short after it, on the estimate); 795 nets routed again, antenna rounds with 28 and 2
       nets. Measured after the round, extracted again: setup -0.003 ns, hold +0.030 ns
   * - ECO round 2 (02:01 to 02:21)
     - 1 SRAM input over its lowered limit (bank 1's ``A_ADDR[1]``, 0.5738 ns), 8 drivers
       (7 resized, 1 buffered), 12 driver buffers, 1 skew buffer; 70 nets routed again.
       Measured after the round: setup +0.054 ns, hold +0.029 ns
   * - final stage and GDS (02:21 to 02:25)
     - 3,021,997 um2, 69 % utilization; ``final.gds`` and the layout picture
       ``runs/r32-routed-small.png``

Sign-off
--------

``signoff run signoff/mbf_tile.toml --only slack,exceptions,electrical --record -D
build=/var/cache/mbf_build/c32/mbf_tile`` (commit 668a2d3, 02:25 to 02:32) renewed the run
record ``runs/signoff.csv``: setup +0.015379 ns, hold +0.006453 ns, 33,034 excepted endpoints;
electrical passed at every corner in both modes.

``signoff run signoff/mbf_tile.toml --release -D build=/var/cache/mbf_build/c32/mbf_tile -j 8``
from a checkout of commit bdd0ea1 (which holds that record), 02:41 to about 03:02: **SIGNOFF
PASS**, 30 checks passed; frozen, rebuilt, levels and faults had nothing to judge. Check lines
are in ``runs/r32-signoff.txt``.

* slack: setup +0.015 ns at the slow corner (``u_memory.g_bank[6].u_bank.frame_slot[7]_reg`` to
  ``lane_window_data[55]``, as on R31 with +0.026 ns); hold +0.019 ns in function mode and
  +0.006 ns in scan shift, both at the fast corner (shift: ``staging_element_enable[23]_reg`` to
  ``u_commit.capture_element_enable[23]_reg``).
* electrical: no pin over at any corner; the worst slews are SRAM inputs, bank 3's
  ``A_DIN[13]`` at 0.4836 ns against 0.5952 (slow) and bank 5's ``A_BM[28]`` at 0.3342 ns
  against 0.476 (typical) and 0.2959 ns against 0.38 (fast); bank 7's ``A_DIN[56]`` is no longer
  the worst.
* clocks: clock-pin slew 143.73 ps against 150 at the typical corner; port skews within their
  limits.
* IR 0.144 % on ``VDD`` and 0.094 % on ``VSS``; power 171.7 mW; LVS clean; DRC clean on the 590
  release rules (the kit's extra rules are not run in a release of this size, and density was
  not checked); routing and antennas clean.

A whole run without ``--release`` (``-j 6``) started beside the release run was stopped at
02:53, before any verdict, when the two together left 6 GB of memory free. ``signoff run
signoff/mbf_tile.toml --only drc -D build=/var/cache/mbf_build/c32/mbf_tile -j 8`` (same
checkout, about 03:02 to 03:58, alone), which without ``--release`` runs the kit's extra rules
too, passed: 862 KLayout rules, no marker, the GDS equal to the database (density not checked;
``runs/r32-signoff.txt``).

Project checks (``make -k BUILD=build/c32/mbf_tile NUM_THREADS=4 project-checks``, same
checkout): the clock-target check misses one target at the slow corner, the ``clk_core``
insertion at 2.765 ns against 2.7 (pending list; R31 2.768), and passes the other 13, with the
``clk_smp`` offset at 0.200 ns slow and 0.065 ns fast against 0.10 +- 0.15 ns and hold buffers
at 1.668 % of the cell area; every target passes at the fast corner. Scan shift passes on all 8
chains of the final netlist, the floorplan check passes, and the supply feed points equal the
committed ones.

Open after R32
--------------

* Hold margin at sign-off is 0.006 ns (scan shift, fast corner); setup margin 0.015 ns.
* Clock-pin slew is 143.73 ps against 150 (R31: 135.4 ps).
* The ECO stage's ``clk_smp`` trim added a buffer in round 1 with both corners already within
  0.15 ns of plan (0.043 ns slow and 0.089 ns fast short).
* The hand-off views, the skew schedule and the integration-note figures are release 1.2's, from
  R31; they were not built from R32.
