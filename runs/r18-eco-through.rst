The ECO stage through on R14, driver buffers, and R18's global route
=====================================================================

R14's ECO with the extraction in its own session (``build/c14``, flow commit 056fece, 11 threads)
---------------------------------------------------------------------------------------------------

The first extraction now runs in ``flow/eco_extract.tcl``, a session of its own, and the ECO
session reads its SPEF. From the log:

.. code-block:: text

   routed, func: setup WNS slow -1.658 ns, TNS -446.424 ns; hold WNS fast -0.003 ns, slow 0.077 ns
   port buffers: 4 input ports buffered: scan_in[0], scan_in[1], scan_in[5], scan_in[7]
   repair_design: 263 buffers in 337 nets, 7 resized
   repair_timing -setup: 879 upsized, 289 pin swaps; -1.416 ns on its own figures, 52 endpoints left
   repair_timing -hold: 349 buffers (function), 29 (scan shift)
   eco: 3055 more nets on SRAM pins and ports are routed again
   eco: 10126 nets to route again, 9437 of them lose their wires
   eco: 35792 nets get their saved guides back; 2598 nets routed again keep their new guides
   detailed route, violations by iteration: 13,149 at 30 % of iteration 0, then
                  60,805  9,605  8,466  452  ...  3  3  0

The reroute converged: at 30 % of its first iteration it had 13,149 violations, where every run
that extracted in the router's session had about 500,000, and it ended with none. So the cause
found on R14's database (diagnostic E8) was the cause of the flood.

The first antenna round then found 163 nets over the ratio. After the diode repair the detailed
router stopped at once:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

The diode repair reroutes its nets in the session's global-route state, which the ECO's
incremental route had left with overflow (it runs with ``-allow_congestion``), and it marks the
guides that cross overflowed edges. The detailed router refuses any marked guide. The stage
wrote no database, so this run's two hours are lost. Flow commit 92b3142 takes the mark off
every guide before each of the ECO's detailed routes and keeps the boxes
(``flow/guides.tcl``, which now also holds the saved-guide procedures); the detailed router's own
count decides whether the route is clean. A check on R14's global-route database marked one
net's 18 guides congested: the procedure cleared that one net, the guides came back the same,
and a second call cleared none.

A first version of the port buffers, at flow commit e15757d, counted antenna diodes and delay
cells as logic and buffered 298 input ports on R14's routed database, nearly all of which
already had a buffer. That run was stopped in its repair. At 056fece diodes and delay cells
count as no logic, and on R14's routed database the procedure picks the same four ports as
sign-off's electrical check.

Why setup repair stops at -1.416 ns on extracted parasitics
-----------------------------------------------------------

Setup repair's log repeats ``RSZ-0075 makeBufferedNet failed`` for each driver it tries to
rebuffer. In OpenROAD's resizer (``Resizer::makeBufferedNet``), the buffered net is built from
the placement estimate or the global-route estimate; with parasitics read from SPEF neither is
the source, and it returns no net. So on extracted parasitics the ECO can resize and swap pins
but cannot insert a buffer for setup.

Diagnostics on R14's routed database, each in a session of its own (scripts outside the flow):

* E9, where the worst address path's cells sit (bank 1's SRAM spans x 556 to 675 um, y 888 to
  1,672 um): ``frame_slot[0]_reg`` at y 975, two fanout buffers at y 1,123 and 1,535, a
  ``nand2_1`` and a ``nand3_1`` at y 1,640, the ``a221oi_1`` at y 1,342, the ``nand4_1`` at
  y 1,021, a wire buffer at y 1,240, and the SRAM's address pin at its south end. The path runs
  up and down the channel, about 1.9 mm of wire, through cells of drive 1.
* E10, the global-route estimate at the corners' RC on the routed database as read back, after
  an incremental start: setup -0.534 ns, with bank 1's ``A_ADDR[0]`` at +3.468 ns because the
  ``a221oi_1`` and ``nand4_1`` nets count 3 fF each. Routes read back from the routed database
  do not give an estimate to repair on.
* E11, R14's global-route database: each of its 110,476 signal nets of two or more pins has
  guides, and the ``a221oi_1`` net's 18 guides run from y 1,015 to 1,346 um by way of x 367 um.
* E12, the same estimate on R14's global-route database: -0.557 ns at ``A_ADDR[0]``, the two nets
  at 121 and 94 fF (extracted: 167 and 113 fF). R14's global route stage reported -0.118 ns,
  because it ran before the estimates took the corners' RC.
* E13, ``flow/driver_buffers.tcl`` on the routed database with only the slow extraction read
  and no other repair: 1,428 endpoints miss, and 594 logic cells take more than 0.6 ns for their
  own delay and the wire after it. Each gets a buffer next to it that takes its loads. The
  procedure took 2 s.

Flow commit 4bf5440 adds this to the ECO stage after setup repair and before hold repair
(``ECO_DRIVER_BUFFER_DELAY`` 0.6 ns, at most ``ECO_DRIVER_BUFFER_LIMIT`` 1,000 buffers):
``sg13g2_buf_8`` where the stage takes over 1.2 ns, ``sg13g2_buf_4`` otherwise; buffers, inverters,
delay cells and clock cells are left alone. Hold repair follows because the new buffers make
their paths faster. The nets that change carry no extracted figure until the stage extracts
again, so only the extraction at the end of the stage measures the result.

R14's ECO with driver buffers (``build/c14b``, flow commit 92b3142, 11 threads)
-------------------------------------------------------------------------------

The same routed database and the same first repairs as above; after setup repair 52 endpoints
miss, and the driver buffers take 12 weak drivers on their paths.

From the log:

.. code-block:: text

   eco: 3055 more nets on SRAM pins and ports are routed again
   eco: 10126 nets to route again, 9437 of them lose their wires
   eco: 35792 nets get their saved guides back; 2598 nets routed again keep their new guides
   detailed route, violations by iteration: 61,841 after iteration 0, then down to 0
   antenna round 1: 153 nets over the ratio; congestion marks cleared on 153 nets;
                    5,552 violations after the first iteration, then down to 0
   antenna round 2: 7 nets over the ratio, then down to 0
   antenna round 3: 0 nets over the ratio
   after ECO, func: setup WNS slow -13.318 ns, TNS -2604.4 ns; hold WNS fast 0.027 ns, slow 0.176 ns
   design area 2,997,467 um2

The reroute and every antenna round converged to zero violations, so the guide fix of flow commit
92b3142 works on this database. But the extraction at the end of the stage read setup 11.7 ns
worse than before the repair. That extraction ran in the ECO's own session after its detailed
routes, and the stage wrote its database after it, although the final stage writes its database
before extracting because extraction drops the router's patches. The machine that held
``build/c14b`` was replaced before the worst path in ``reports/eco_after.txt`` was read, and
every database of R14, R18 and this run went with it. So the cause of the -13.318 ns is not
known: the driver buffers, the repair, or the extraction in the router's session.

The flow now writes the ECO's database before any extraction and measures it in a third session,
``flow/eco_report.tcl``, which reads the database afresh and extracts it as the final stage does.
A check of the driver buffers on a global-route database follows in the section on R19.

R18 (``build/c18``, flow commit 056fece, four threads)
-------------------------------------------------------

R16's placement again, with the scan chains stitched at flow commit 056fece, so that every
``scan_in`` port gets a buffer before the chain (all eight ports were bare at stitching), then
the tree and the two-session global route stage of R17:

.. code-block:: text

   tree:          skew trim latest 2.309 ns; register mean 2.104 ns slow, 0.904 ns fast;
                  SRAM lead 0.867 ns slow, 0.382 ns fast
   global route:  after global route -1.601 ns (TNS -878.6 ns), after timing repair -0.615 ns;
                  second session: 112 chained rebuffer cells removed, -0.688 ns, and after the
                  repair without new buffers -0.339 ns (TNS -0.888 ns); hold +0.050 ns;
                  overflow 0; area 3,000,918 um2

The worst path, request pass ``g_shared[21].start_q[6]_reg`` to bank 5's arbiter
``term_count[5]_reg``, starts with the flop's ``sdfrbpq_1`` driving 0.165 pF at 1.03 ns: the
kind of stage that the ECO's driver buffers take. R18 is not routed yet.

R19: every stage again from a clean checkout (``build/c19``, flow commit 92b3142)
-------------------------------------------------------------------------------

The machine was replaced between sessions, and every database under ``build/`` went with it.
R19 is ``make route`` from a clean checkout at flow commit 92b3142, eight threads for every
stage and 11 for the detailed router. Stage times from the logs: synthesis 2 minutes, floorplan
to power grid 1, global placement 6, detailed placement 9, scan stitching 2, clock tree 21,
scan-shift hold 2, global route (both sessions) 31; 75 minutes to the global-route database.

The global route stage's figures equal R18's to the last digit, although R18 took R16's
placement and ran at four threads: -1.601 ns after global route, -0.615 ns after repair,
112 chain cells removed, -0.688 ns, and -0.339 ns (TNS -0.888 ns) after the second repair;
hold +0.050 ns; overflow 0; area 3,000,918 um2. So R18's placement, tree and global route
are rebuilt by the committed flow.

Detailed routing of R19 started at 14:13, with setup at -0.339 ns rather than within the
0.1 ns that a route should start from, because the remaining misses are the ECO stage's to
repair. Violations by iteration, from ``logs/route_detail.log``:

.. code-block:: text

   76,499  38,231  35,647  3,053  721  252  144  97  64  64  25  19  19  0

After iteration 1 the route held 10.72 m of wire (Metal2 2.99 m, Metal3 3.44 m, Metal4
2.60 m, Metal5 1.69 m). The first antenna check then found 1,173 nets over the ratio; the
repair put in 1,497 diodes and then 8, 2 and 1 more, and
the reroute of round 1 began at 29,441 violations after its first iteration. The session ends
before the antenna rounds can finish, so R19's routed database and anything after it are not
in this record.

E14: the driver buffers on R19's global-route database
------------------------------------------------------

A check, outside the flow, of whether ``buffer_weak_drivers`` itself places buffers badly.
With 1.5 ns of setup uncertainty on every clock, 4,900 endpoints miss at the slow corner on
the global-route estimate (-1.625 ns).

* With the global-route estimate, the first attempt crashed inside ``insert_buffer`` (signal 8
  in ``dpl::Opendp::pointOffMacro``, called from ``Resizer::insertBufferPostProcess``), since
  ``insert_buffer`` legalizes the new buffer and the session had not run the detailed placer.
  With one ``detailed_placement`` first, the insertion stopped with ``GRT-0183`` (heap underflow
  in 3D maze routing) on the new net ``eco_driver_net22408`` and then ``EST-0104``
  (inconsistent parasitics state). Neither happens in the ECO stage, which runs the procedure
  on extracted parasitics after repairs that have set up the placer.
* With the placement estimate instead (no incremental router in the session), one
  ``detailed_placement`` first, and the same 1.5 ns of uncertainty: the worst path reads
  -2.681 ns (-1.395 ns without the uncertainty, since this estimate is not the global
  route's). The procedure took 8 s and buffered 870 weak drivers; after legalization none of
  the 870 buffers lies more than 20 um from its driver. With the uncertainty, TNS went from
  -3,694.2 to -3,123.2 ns and the worst slack stayed at -2.681 ns; without it, from -432.6 to
  -428.5 ns at the same worst slack. Hold at the fast corner stayed +0.044 ns.

So on an estimate the driver buffers land beside their drivers and make no path worse. E14 does
not reproduce the ECO's conditions (extracted parasitics, rerouted nets), and it neither
explains nor rules out the -13.318 ns; the first ECO run with ``flow/eco_report.tcl`` will
measure the stage's database read afresh.
