Release notes of mbf_tile
=========================

Release 1.2 is tagged ``v1.2``. It is the first release of RTL f2f87fa, which mends the two faults of release 1.1 against ``rst_core_n`` (design review, cases A-1 and A-2; section Known faults of release 1.1), and its database passes the release sign-off (``signoff run --release``, SIGNOFF PASS). It misses one of the project's own targets, the ``clk_core`` insertion delay at the slow corner, and the whole sign-off run with the kit's extra DRC rules was not run on it. Outline, pins, SRAM placement and supply straps are those of releases 1.0 and 1.1, so a chip floorplan made against them stands; the scan chains and their order are new.

Changes at the ports in release 1.2
-----------------------------------

* A ``COMMIT`` write with ``GO`` completes only once the core has kept the commit, with wait states until then, and with ``pslverr`` when the core reset drops it (interface note, section APB behaviour).
* The counter snapshot keeps its values through ``rst_core_n``; a ``MISS_COUNT`` or ``CORE_STATUS`` read cut by the core reset completes with ``pslverr`` or with the snapshot loaded before the acknowledge.

Release 1.2 database
--------------------

The release database is run R31 (RTL f2f87fa), in ``build/c31/mbf_tile``:

* synthesis, floorplan, placement and scan stitching from run R25, a clean checkout at flow commit 7e17fe9;
* clock tree, global route (clock nets first) and detailed route from run R26 (flow commit 130ede4), to zero router violations and no antenna net;
* the first ECO round of run R27 (flow commit 7ade567), and the second ECO round and the final stage at flow commit 4408710 (records R27 to R31). The second round times with sign-off's Liberty, resizes without pin swaps, buffers weak drivers on paths below its setup margin and clocks two registers later by ``buf_2`` cells at their clock pins.

The stage databases were copied into R31's build folder with their stamps, and the first round's stamp was rewritten for the ECO scripts of 4408710, so that make ran only the second round, the final stage and the GDS. A build of the tagged commit from a clean checkout runs both rounds with 4408710's rules and does not give R31: ``make signoff`` on such a build, on two other machines, read bank 7's SRAM input ``A_DIN[56]`` at 0.5971 ns of slew at the slow corner against its limit of 0.5952 ns (not repeated here). The ECO stage of those rules held SRAM inputs to their own slew limit with no margin; later flow commits hold them 10 % under it, and run R32, built from a clean checkout with them, passes the release sign-off with every SRAM input at 0.4836 ns of slew or less at the slow corner (record R32). R32 is not tagged as a release.

Release 1.2 sign-off
--------------------

``signoff run signoff/mbf_tile.toml --only slack,exceptions --record`` wrote the run record's slack and exception figures from R31, and ``signoff run signoff/mbf_tile.toml --release -D build=.../build/c31/mbf_tile -j 11``, from ``/work/main`` at commit 4408710 with that record and alone on the machine (21 minutes), ended SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels and faults had nothing to judge (``runs/r31-signoff.txt``). Among the figures:

* setup +0.026 ns at the slow corner, hold +0.035 ns at the fast corner in both modes;
* no slew, capacitance or fanout pin over at any corner; the closest is bank 7's SRAM data input ``A_DIN[56]`` at 0.5932 ns of slew against 0.5952 ns (slow corner);
* clock-pin slew 135.4 ps at the typical corner, static IR drop 0.144 % on ``VDD`` and 0.094 % on ``VSS``, power 171.8 mW on the function workload;
* LVS clean, DRC clean on the 590 rules of the release mode, the run record within its bounds.

The run notes that the kit's extra DRC rules are not run in a release of over 10,000 cells and that density was not checked. The SRAMs are black boxes in DRC and LVS.

The project's own checks (``make -k project-checks BUILD=build/c31/mbf_tile`` at flow commit 4408710):

* ``make clock-targets`` passes 13 of 14 targets at the slow corner (the latest ``clk_core`` sink is at 2.768 ns against 2.7 ns; the ``clk_smp`` offset is 0.215 ns against 0.10 +- 0.15 ns) and all 14 at the fast corner (offset 0.070 ns).
* ``make scan_sim_final`` shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS).
* ``make floorplan-final`` and ``make power-sources-check`` pass (572 feed points on ``VDD``, 583 on ``VSS``).

Release 1.2 views
-----------------

``make views BUILD=build/c31/mbf_tile`` built the views from the release database at flow commit 4408710. The SDC check gives the project SDC's port slacks exactly (0.0 ps, both modes and corners) and every view read back. The SPEF files are the flow's own extraction and the Liberty views are timed with the kit's cell Liberty (revision 0.1.4); with them the read-back reads setup -0.108 ns at the slow corner in function mode and hold +0.019 ns at the fast corner (sign-off, with its own extraction and the IHP platform's Liberty, revision 0.1.3: +0.026 and +0.035 ns). Files and sizes in bytes:

.. code-block:: text

   169556992 mbf_tile.gds
   149002 mbf_tile.lef
   18688862 mbf_tile.v
   299037 mbf_tile_fast.lib
   157737792 mbf_tile_fast.spef
   5618 mbf_tile_func_fast.sdc
   5520 mbf_tile_func_slow.sdc
   3921 mbf_tile_shift_fast.sdc
   3753 mbf_tile_shift_slow.sdc
   299052 mbf_tile_slow.lib
   157689475 mbf_tile_slow.spef
   1884 readback.log

The skew schedule (Skew schedule of mbf_tile) and the mean clock arrival of the integration notes were generated from the release database with ``make skew-schedule SKEW_RUN=R31`` and ``make port-clock-arrival``. The skew schedule does not list the two registers that the ECO stage clocks later.

What was not run on release 1.2
-------------------------------

* The whole sign-off run without ``--release``, which adds the kit's extra DRC rules (862 in all).
* ``make signoff`` or ``make gds`` from a clean checkout.

Release 1.1
-----------

Release 1.1 is tagged ``v1.1``. Its database passes the release sign-off (``signoff run --release``, SIGNOFF PASS). It misses one of the project's own targets, the ``clk_core`` insertion delay at the slow corner, and the whole sign-off run with the kit's extra DRC rules was not finished on it. Outline, pins, supply grid and scan chains are those of release 1.0, so a chip floorplan made against 1.0 stands.

Known faults of release 1.1
---------------------------

Release 1.1 is built from RTL 15eb732, which has two faults of the APB side against ``rst_core_n`` (design review, cases A-1 and A-2):

* a ``COMMIT`` write with ``GO`` set up within about two ``pclk`` cycles after ``rst_core_n`` falls completes OKAY and the commit is lost, so ``STATUS.COMMIT_BUSY`` reads low with no commit kept;
* a ``MISS_COUNT`` or ``CORE_STATUS`` read cut by ``rst_core_n`` after the snapshot acknowledge can return zero without ``pslverr``.

Software on release 1.1 can avoid both by not accessing ``COMMIT``, ``MISS_COUNT`` or ``CORE_STATUS`` while ``rst_core_n`` may fall, and by writing ``COMMIT.GO`` again after every core reset. RTL f2f87fa mends both and changes the ``COMMIT`` write, which now waits until the core has kept the commit (interface note, section APB behaviour). Release 1.2 is built from it.

Release 1.1 database
--------------------

The release database is run R24 (RTL 15eb732), in ``build/c24/mbf_tile``:

* placement, scan stitching, clock tree and scan-shift hold from run R20, which built every stage from a clean checkout at flow commit 48318ee;
* global and detailed route from run R21 (flow commit d505b02), to zero router violations and no antenna net;
* the ECO stage at flow commit e48b49a and the final stage (record R24). The ECO's incremental route takes no layer reserves on top of the routed wires, a session with the shift constraints alone lists the scan-shift hold misses, and slew and SRAM-output capacitance are repaired to 10 % under their limits.

The stage databases of R21 were copied into R24's build folder with their stamps, so that make reran only the ECO and final stages. ``make gds`` from a clean checkout runs the same stages with the same settings.

Release 1.1 sign-off
--------------------

``signoff run signoff/mbf_tile.toml --release -D build=.../build/c24/mbf_tile -j 11``, from a checkout of commit 6767769 and alone on the machine (47 minutes), ended SIGNOFF PASS: 30 checks passed, and frozen, rebuilt, levels and faults had nothing to judge (``runs/r24-signoff.txt``). Among the figures:

* setup +0.053 ns at the slow corner, hold +0.029 ns at the fast corner in both modes;
* no slew, capacitance or fanout pin over at any corner; the closest are a net at 300 fF against 300 and an SRAM data input at 0.576 ns against 0.595 ns of slew (slow corner);
* static IR drop 0.144 % on ``VDD`` and 0.105 % on ``VSS``, power 171.7 mW on the function workload;
* LVS clean, DRC clean on the 590 rules of the release mode, the run record within its bounds of ``runs/signoff.csv`` (whose slack rows were written by ``signoff run --only slack,electrical --record`` on R24).

The run notes that the kit's extra DRC rules are not run in a release of over 10,000 cells and that density was not checked. The SRAMs are black boxes in DRC and LVS.

The project's own checks (``make -k project-checks BUILD=build/c24/mbf_tile`` at commit e48b49a):

* ``make clock-targets`` passes 12 of 13 targets at the slow corner (the latest ``clk_core`` sink is at 2.782 ns against 2.7 ns) and all 13 at the fast corner.
* ``make scan_sim_final`` shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS).
* ``make floorplan-final`` and ``make power-sources-check`` pass (572 feed points on ``VDD``, 583 on ``VSS``).

Release 1.1 views
-----------------

``make views BUILD=build/c24/mbf_tile`` built the views from the release database at commit 6767769. The SDC check gives the project SDC's port slacks exactly (0.0 ps, both modes and corners) and every view read back. The SPEF files are the flow's own extraction, on which the read-back reads setup -0.013 ns at the slow corner (sign-off's extraction +0.053 ns). Files and sizes in bytes:

.. code-block:: text

   167068294 mbf_tile.gds
   149263 mbf_tile.lef
   18663452 mbf_tile.v
   299035 mbf_tile_fast.lib
   155475790 mbf_tile_fast.spef
   5573 mbf_tile_func_fast.sdc
   5563 mbf_tile_func_slow.sdc
   3842 mbf_tile_shift_fast.sdc
   3822 mbf_tile_shift_slow.sdc
   299056 mbf_tile_slow.lib
   155429768 mbf_tile_slow.spef
   1884 readback.log

The skew schedule (Skew schedule of mbf_tile) and the mean clock arrival of the integration notes were generated from the release database with ``make skew-schedule SKEW_RUN=R24`` and ``make port-clock-arrival``.

What was not run
----------------

* The whole sign-off run without ``--release``, which adds the kit's extra DRC rules (862 in all), passed every check but DRC on R24. Its DRC had not ended when it was stopped, so it has no verdict. On R23 those rules passed.
* ``make signoff`` from a clean checkout. The stages to GDS took about 12 hours over several sessions, and a whole sign-off run over 2 hours.

Open items
----------

The ``clk_core`` insertion target stands in ``signoff/pending`` with its figure and cause. The README lists what is closed and what is open.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``) was run R23 and was not signed off.

Release 1.0 database
~~~~~~~~~~~~~~~~~~~~

The release database is run R23 (RTL 15eb732), in ``build/c23/mbf_tile``:

* placement, scan stitching, clock tree and scan-shift hold from run R20, which built every stage from a clean checkout at flow commit 48318ee;
* global and detailed route from run R21 (flow commit d505b02), to zero router violations and no antenna net;
* the ECO stage at flow commit 5b9cad3, in two passes, and the final stage (record R23).

The stage databases of R20 and R21 were copied into R23's build folder with their stamps, so that make reran only the ECO and final stages. ``make gds`` from a clean checkout runs the same stages with the same settings.

Release 1.0 sign-off
~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` (a whole run, not ``--release``) on R23 at commit 74e30ad ended SIGNOFF FAIL: 27 checks passed, among them LVS, DRC with all 862 rules including the kit's extra ones (no marker; density not checked), IR, routing, antennas, clocks, gate-level simulation and equivalence. Setup (-0.373 ns on 107 endpoints) and scan-shift hold (-0.051 ns on 4 endpoints) fail, slew and capacitance are open (14 and 3 pins at the slow corner), and slack and record also failed on pending rows that R23 no longer needs (function-mode hold, R1's record); the run wrote its figures to ``runs/signoff.csv`` (``runs/r23-signoff.txt``). The ``--release`` run started beside it was killed by the out-of-memory killer. It was run again alone from a checkout of the tagged commit (``signoff run signoff/mbf_tile.toml --release -D build=.../build/c23/mbf_tile -j 11``, 36 minutes): SIGNOFF FAIL, 27 checks passed (DRC on the release rules, 590 of them, and LVS among them), failed slack (setup -0.373 ns on 107 endpoints, scan-shift hold -0.051 ns on 4), electrical (14 slew and 3 capacitance pins at the slow corner) and record (its figures agree with ``runs/signoff.csv``; it failed only on the pending row of R1's record, which then had nothing under it). The run notes that the kit's extra rules were not run in a release of over 10,000 cells (``runs/r23-signoff.txt``).

The project's own checks on the release database (``make -k project-checks`` at commit 74e30ad):

* ``make clock-targets`` passes 12 of 13 targets at the slow corner (the latest ``clk_core`` sink is at 2.783 ns against 2.7 ns) and all 13 at the fast corner.
* ``make scan_sim_final`` shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS).
* ``make floorplan-final`` passes.
* ``make power-sources-check`` passes: the committed feed points match the final grid (572 on ``VDD``, 583 on ``VSS``).

Release 1.0 views
~~~~~~~~~~~~~~~~~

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

