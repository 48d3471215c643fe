Release notes of mbf_tile
=========================

Release 1.0 is tagged ``v1.0``. The block is not signed off: the release database fails sign-off on setup, scan-shift hold, slew and capacitance, and the run record, and it misses the project's ``clk_core`` insertion target. Each miss is listed below with its figure, and each has had at least three well-founded attempts (run records R20 to R23). Chip integration can floorplan, budget and time against these views, and should expect a later database with the same outline, pins and supply grid.

Release database
----------------

The release database is run R23 (RTL 15eb732), in ``build/c23/mbf_tile``:

* placement, scan stitching, clock tree and scan-shift hold from run R20, which built every stage from a clean checkout at flow commit 48318ee;
* global and detailed route from run R21 (flow commit d505b02), to zero router violations and no antenna net;
* the ECO stage at flow commit 5b9cad3, in two passes, and the final stage (record R23).

The stage databases of R20 and R21 were copied into R23's build folder with their stamps, so that make reran only the ECO and final stages. ``make gds`` from a clean checkout runs the same stages with the same settings.

Sign-off
--------

``signoff run --record`` (a whole run, not ``--release``) on R23 at commit 74e30ad ended SIGNOFF FAIL: 27 checks passed, among them LVS, DRC with all 862 rules including the kit's extra ones (no marker; density not checked), IR, routing, antennas, clocks, gate-level simulation and equivalence. Setup (-0.373 ns on 107 endpoints) and scan-shift hold (-0.051 ns on 4 endpoints) fail, slew and capacitance are open (14 and 3 pins at the slow corner), and slack and record also failed on pending rows that R23 no longer needs (function-mode hold, R1's record); the run wrote its figures to ``runs/signoff.csv`` (``runs/r23-signoff.txt``). The ``--release`` run started beside it was killed by the out-of-memory killer. It was run again alone from a checkout of the tagged commit (``signoff run signoff/mbf_tile.toml --release -D build=.../build/c23/mbf_tile -j 11``, 36 minutes): SIGNOFF FAIL, 27 checks passed (DRC on the release rules, 590 of them, and LVS among them), failed slack (setup -0.373 ns on 107 endpoints, scan-shift hold -0.051 ns on 4), electrical (14 slew and 3 capacitance pins at the slow corner) and record (its figures agree with ``runs/signoff.csv``; it failed only on the pending row of R1's record, which then had nothing under it). The run notes that the kit's extra rules were not run in a release of over 10,000 cells (``runs/r23-signoff.txt``).

The project's own checks on the release database (``make -k project-checks`` at commit 74e30ad):

* ``make clock-targets`` passes 12 of 13 targets at the slow corner (the latest ``clk_core`` sink is at 2.783 ns against 2.7 ns) and all 13 at the fast corner.
* ``make scan_sim_final`` shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS).
* ``make floorplan-final`` passes.
* ``make power-sources-check`` passes: the committed feed points match the final grid (572 on ``VDD``, 583 on ``VSS``).

Hand-off views
--------------

``make views BUILD=build/c23/mbf_tile`` built the views from the release database at commit 74e30ad. The SDC check gives the project SDC's port slacks exactly (0.0 ps, both modes and corners) and every view read back. Files and sizes in bytes:

.. code-block:: text

   167184014 mbf_tile.gds
   149263 mbf_tile.lef
   18657953 mbf_tile.v
   299035 mbf_tile_fast.lib
   155688976 mbf_tile_fast.spef
   5635 mbf_tile_func_fast.sdc
   5635 mbf_tile_func_slow.sdc
   3946 mbf_tile_shift_fast.sdc
   3946 mbf_tile_shift_slow.sdc
   299056 mbf_tile_slow.lib
   155641582 mbf_tile_slow.spef
   1885 readback.log

The skew schedule (Skew schedule of mbf_tile) and the mean clock arrival of the integration notes were generated from the release database with ``make skew-schedule SKEW_RUN=R23`` and ``make port-clock-arrival``.

What was not run
----------------

* ``make signoff`` from a clean checkout (it does not fit one session).

Open items
----------

Every sign-off miss stands in ``signoff/pending`` with its figure and cause. The README lists what is closed and what is open.
