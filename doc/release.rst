Release notes of mbf_tile
=========================

Release 1.0 is not made, and no commit carries the tag ``v1.0``. The block is not signed off. These notes describe the candidate database that the hand-off views are built from today, what was run on it and what was not, so that chip integration can start floorplanning and budgeting against it.

Candidate database
------------------

The candidate is run R14 (RTL 15eb732). Its detailed route (flow commit 88e57fa, ``build/c14``) ended with no router violation after 17 iterations and three antenna rounds. The ECO stage that follows in the flow did not converge on it (record "The ECO stage's reroute on R14, and R17's global route without rebuffer chains"), so R14's final database was made by running the final stage on the routed database as it was (``build/c14e``). This departed from the flow at the time; the final stage now takes its input from ``FINAL_INPUT`` (``make FINAL_INPUT=5_route gds`` skips the ECO stage), while a plain ``make gds`` runs the ECO stage.

Newer routed database
---------------------

Run R20 rebuilt every stage from a clean checkout (flow commit 48318ee) and was made final without the ECO stage (``make FINAL_INPUT=5_route gds`` at commit 9baed81). ``signoff run --release`` on it ended SIGNOFF FAIL with 26 checks passed (LVS, DRC on the kit's main rules, routing, antennas, static IR drop and the port buffer item among them); setup (-1.757 ns), hold in both modes at the fast corner (-0.030 ns on 21 function endpoints, -0.048 ns on 31 scan-shift endpoints), slew and capacitance, two clock pins' slew and the record fail (record R20, ``runs/r20-signoff.txt``). Run R21 reran R20 from the global route stage with a 20 % slew and capacitance margin in that stage's electrical repair (flow commit d505b02) and was made final without the ECO stage at commit de96f16: ``signoff run --release`` on it ended SIGNOFF FAIL with 26 checks passed: setup -0.916 ns on 165 endpoints, hold -0.027 ns (function) and -0.051 ns (scan shift) at the fast corner, 80 slew and 10 capacitance pins over at the slow corner and the record fail, and the clocks check only because its pending row on clock-pin slew no longer fails (record R21, ``runs/r21-signoff.txt``). The ECO stage, run on R20 and measured in a session of its own, made setup worse (-1.811 ns to -3.972 ns; record R20, section The ECO stage on R20), so the final stage now takes the routed database. The views below were rebuilt from neither R20 nor R21; they and the figures in the sections below are R14's.

Sign-off (R14)
--------------

``signoff run signoff/mbf_tile.toml --release -D build=build/c14e/mbf_tile`` at commit 1a11284 ended SIGNOFF FAIL with 23 checks passed (excerpt in ``runs/r14-signoff.txt``). The release mode leaves out the kit's extra DRC rules above 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, bench, placement, coverage, structure, grid, antenna, crossings, equiv, mutants, parasitics, corners, gatesim, power, constrained, sdc, routing, rtl, ir, lvs, goals
   * - fail, now passing
     - macros, exceptions and drc failed only because their pending rows no longer failed, and those rows are gone
   * - fail
     - setup -1.650 ns at the slow corner on 988 endpoints, scan-shift hold -0.045 ns on one endpoint at the fast corner, electrical (212 slew and 209 capacitance pins over at the slow corner), clock-pin slew 164.1 ps on two pins at the typical corner, record

The project's own checks on the same database:

* ``make clock-targets`` passes 12 of 13 targets at the slow corner (the latest ``clk_core`` sink is at 2.756 ns against 2.7 ns) and every target at the fast corner.
* ``make floorplan-final`` passes.
* ``make scan_sim_final`` (at commit 5d65c80) shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS, 2,934 shifts on the longest ``clk_core`` chain).
* ``make power-sources-check`` (at commit 5d65c80) passes: the committed feed points match the final grid (572 on ``VDD``, 583 on ``VSS``).

Hand-off views
--------------

``make views BUILD=build/c14e/mbf_tile`` built the views from the candidate at commit 078a530 (the view scripts as at fbfa533), with the final database and GDS taken as they were (``make -o``). The views are build products and are not committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size (bytes)
   * - ``mbf_tile.gds``
     - layout, streamed by ``scripts/def2gds.py``
     - 166,075,004
   * - ``mbf_tile.lef``
     - abstract, 466 pins (2 supply), obstructions on Metal1 to TopMetal1
     - 149,408
   * - ``mbf_tile.v``
     - gate netlist without fill cells
     - 18,551,025
   * - ``mbf_tile_slow.lib``, ``mbf_tile_fast.lib``
     - timing models, one OpenROAD session per corner
     - 299,059 and 299,035
   * - ``mbf_tile_slow.spef``, ``mbf_tile_fast.spef``
     - extracted parasitics (OpenRCX, 111 % and 89 %)
     - 153,583,778 and 153,631,669
   * - ``mbf_tile_func.sdc``, ``mbf_tile_shift.sdc``
     - standalone constraints with every port delay resolved
     - 5,633 and 3,920

The standalone SDC gives the project's port slacks within 3.1 ps in both modes at both corners (limit 5 ps, 899 port slacks in function mode, 915 in shift). Each view was read back once by the tool that consumes it:

.. code-block:: text

   lef: mbf_tile.lef read by OpenROAD read_lef after the kit's technology LEF: macro mbf_tile, class BLOCK, 2683.200 x 1697.220 um
   gds: mbf_tile.gds read by KLayout 0.30.12: top cell mbf_tile, 211 cells, 34 layers with shapes
   sta mbf_tile_func mbf_tile_slow: report_checks ran, worst setup slack -1.658 ns, worst hold slack 0.077 ns
   sta mbf_tile_func mbf_tile_fast: report_checks ran, worst setup slack 3.203 ns, worst hold slack -0.003 ns
   sta mbf_tile_shift mbf_tile_fast: report_checks ran, worst setup slack 18.579 ns, worst hold slack -0.078 ns

The read-back times the netlist flat with its SPEF, so its slacks differ from sign-off's figures above and are no sign-off result.

The skew schedule (Skew schedule of mbf_tile) was generated from the candidate with ``make skew-schedule`` at commit 078a530, and the mean clock arrival of the integration notes with ``make port-clock-arrival``.

What was not run
----------------

* ``make signoff`` from a clean checkout. At this flow's speed (about 4 h 50 min to the routed database, then sign-off) it does not fit one working session.
* The kit's extra DRC rules on a release candidate: they ran on R20's GDS only (862 rules, no marker, ``runs/r20-drc-extra.txt``), not on R14's or R21's.
* ``signoff run --record``, so ``runs/signoff.csv`` still holds R1's figures.

Open items
----------

Every sign-off miss stands in ``signoff/pending`` with its figure. The README lists what is closed and what is open.
