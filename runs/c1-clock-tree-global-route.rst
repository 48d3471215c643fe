C1: clock tree and global route, first pass
===========================================

This run builds the clock tree with the planned skew schedule and a global route on the placed netlist of RTL 7aef476 (before the lane change of P3), in its own build folder. It is the first run past placement, so its figures use estimated parasitics, not extracted ones.

Global route
------------

The first global route of the placed design left 452 overflow (Metal2 32, Metal3 247, Metal4 54, Metal5 119). The congestion map put all of it at the mouths of the bank channels on the spine side. Each channel is open toward the spine only, and 350 to 406 nets of its two banks cross that mouth, while a 71.82 um channel offers about 290 horizontal tracks on Metal3 and Metal5. The channels were raised to 35 rows (132.3 um, about 530 tracks).

.. list-table::
   :header-rows: 1

   * - Global route
     - 71.82 um channel
     - 132.3 um channel
   * - overflow on the placed netlist
     - 452
     - 0
   * - router run time
     - 19 min 30 s
     - 4 min 43 s
   * - overflow after the clock tree
     - not run
     - 0 (Metal2 39.5 %, Metal3 49.7 %, Metal4 9.6 %, Metal5 12.1 % used)

With the old lane, the wider channels cost placement timing (WNS -0.823 ns on the lane chain). With the lane change of P3 the same floorplan places at +0.012 ns (run P4), so the wider channels are kept.

Clock tree
----------

``flow/cts.tcl`` takes the SRAM clock pins off ``clk_core`` before the tree, builds the register tree in clusters of eight, trims the early leaves to a spread of 0.3 ns, builds the SRAM branch from the port with enough delay at its root to reach the planned lead, and delays ``clk_smp`` at its port. It then reads the functional constraints again and repairs setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure (estimated parasitics)
     - Slow
     - Fast
   * - setup WNS / TNS (ns)
     - -0.691 / -6.632
     -
   * - hold WNS (ns)
     -
     - -0.007
   * - clk_core latency min / mean / max (ns)
     - 2.330 / 2.447 / 2.675
     - 1.178 / 1.284 / 1.467
   * - SRAM latency and lead (ns), plan 0.9 slow, 0.43 fast
     - 1.55 to 1.60, 0.852 to 0.895
     - 0.87 to 0.91, 0.372 to 0.412
   * - clk_smp skew (ns)
     - 0.163
     - 0.165
   * - clk_smp lag on the transfer registers, worst pair (ns)
     - 0.289, 0.397
     - 0.230, 0.359
   * - hold buffers
     - 1,079 cells, 0.80 % of cell area
     -

``check_clock_targets.tcl`` on this database passes all twelve targets at the fast corner and eleven at the slow corner. The worst ``clk_core`` sink arrives at 2.849 ns (late arrival) against the 2.7 ns limit. Every SRAM offset is within 0.15 ns of its plan at both corners.

What failed or was not checked
------------------------------

* Setup after the tree is -0.691 ns on the old lane, and -4.769 ns on global-route parasitics, with hold at -0.628 ns there. No repair runs after global routing yet.
* The transfer registers have no dedicated ``clk_core`` branch. Inserting a buffer before the tree made the tree builder skip ``clk_core``, so they stay on the main tree, where their skew is 0.136 ns.
* ``clk_smp`` lands 0.23 to 0.29 ns after the transfer registers, against a plan of 0.1 ns.
* The tree reads the placed database before scan stitching. Neither extracted parasitics nor detailed routing were run.
