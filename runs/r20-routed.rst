R20: the current flow routed from a clean checkout, and its sign-off without the ECO stage
=========================================================================================

R20 rebuilds every stage from a clean checkout on a replaced machine (``build/c20``, RTL
15eb732, flow commit 48318ee, whose routing stages are those of R19's 92b3142; eight threads,
11 for the router), then makes the routed database final without the ECO stage
(``make FINAL_INPUT=5_route gds`` at commit 9baed81) and judges it. The ECO stage was not run:
the route ended 4 h 48 min into the working session, and the ECO (extraction, repair, reroute,
antenna rounds, extraction) would not have ended within the working session.

Stage times and figures
-----------------------

From the stage databases' times (``build/c20/mbf_tile``): synthesis to scan stitching 23 min,
clock tree 26 min, shift hold 2 min, global route 33 min (84 min from the start), detailed
route 2 h 06 min, antenna rounds 1 h 17 min, final stage 1 min, GDS 4 min.

Global route (``logs/route_global.log``), the same figures as R18 and R19 to the last digit:

.. code-block:: text

   after second timing repair: setup WNS slow -0.339 ns, TNS -0.888 ns; hold WNS fast 0.050 ns, TNS 0.000 ns

Detailed route, violations after each iteration (``logs/route_detail.log``); the first 14 are
R19's sequence to the last digit:

.. code-block:: text

   route:           76,499  38,231  35,647  3,053  721  252  144  97  64  64  25  19  19  0
   antenna round 1: 1,173 nets over the ratio; 29,441  3,903  3,241  178  30  1  1  0
   antenna round 2: 31 nets;  1,597  160  122  1  0
   antenna round 3: 1 net;    76  11  11  0
   final check:     0 net violations, 0 pin violations

Wire 10.74 m after the last round, design area 3,009,382 um2 (69 % of the core).

Routed timing without the ECO
-----------------------------

From the final stage's own report (``reports/final_timing.txt``, extracted, corners at 111 %
and 89 % of the nominal RC):

.. code-block:: text

   slow: setup WNS -1.811 ns, TNS -102.848 ns; hold WNS 0.056 ns, TNS 0.000 ns
   fast: setup WNS 3.097 ns, TNS 0.000 ns; hold WNS -0.052 ns, TNS -1.389 ns

The worst setup path runs from ``u_memory.g_bank[2].u_bank.frame_slot[7]_reg`` to
``g_beam[0].g_subaperture[0].g_lane[1].lane_window_data[3]_reg``. Its last two gates are weak:
``_092471_`` (``sg13g2_nand3_1``) drives 0.284 pF at a slew of 3.837 ns and takes 2.901 ns, and
``_092472_`` (``sg13g2_o21ai_1``) takes 2.323 ns. Its launch clock arrives at 2.649 ns. The same
path read on the global-route estimate of ``4_1_route_global.odb`` (diagnostic E21) had 0.167 pF
and 2.246 ns of slew on that net (under the 2.51 ns limit, so electrical repair left it), 1.810
ns in the gate, a launch clock at 2.365 ns, and +0.170 ns of slack. The worst hold path is a
clock crossing into the transfer registers at the fast corner (``capture_data[173]_reg`` to
``u_transfer.sample_data[173]_reg``, -0.052 ns); it had +0.050 ns at global route.

Those weak drivers on long routed nets are the ECO stage's target (``flow/driver_buffers.tcl``
buffers any logic stage over 0.6 ns on a failing path), but the ECO stage did not run on R20.

E22: estimated against extracted wire capacitance
-------------------------------------------------

A diagnostic outside the flow: every 20th instance's output net, wire capacitance on the
global-route estimate of ``4_1_route_global.odb`` against the slow corner's extracted SPEF of
the final database (both at 111 % of nominal), 4,726 driver pins:

.. code-block:: text

   wire cap extracted/estimated, nets over 2 fF estimated: 4169 nets, median 0.749, p10 0.341, p90 1.133
     estimate 0.002 to 0.01 pF: 2654 nets, median 0.589
     estimate 0.01 to 0.03 pF:   750 nets, median 0.877
     estimate 0.03 to 0.08 pF:   569 nets, median 1.033
     estimate 0.08 to 1 pF:      196 nets, median 1.164
   total wire cap ratio 1.018 (77.24 pF estimated, 78.64 extracted)

In total the estimate matches the extraction within 2 %, but it overstates short nets and
understates long ones: nets estimated over 80 fF extract 16 % higher at the median, and the
worst path's net 70 % higher. So electrical and setup repair at global route leave exactly the
long nets with too little margin. A slew and capacitance margin in the global-route stage's
electrical repair, or a correction of the estimate for long nets, is the next change to try;
neither has been run.

E20: antenna repair on the guides, in a session of its own
----------------------------------------------------------

To see whether diodes could go in before detailed routing (``GR_ANTENNA_ITERATIONS``), the
repair was run on a fresh read of R20's global-route database (four threads, beside the
detailed route). ``repair_antennas`` stopped with ``GRT-0183`` (heap underflow in 3D maze
routing, net ``_026503_``) before inserting any diode, the same error that stopped E14's
``insert_buffer`` on a fresh read of R19's. It says nothing about the repair inside the global
route stage's own session, which has not been run on this floorplan since R11.

Sign-off without the ECO stage
------------------------------

``signoff run signoff/mbf_tile.toml --release -D build=build/c20/mbf_tile --out
build/c20/mbf_tile/signoff/route -j 11`` at commit 9baed81 (40 min; verdict lines in
``runs/r20-signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL mbf_tile (not signed off): 26 passed; failed: slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

* Pass: among the 26, LVS (10 of 10), DRC on the kit's main rules (3 of 3; the release mode
  leaves out the extra rules above 10,000 cells), routing, antenna, static IR drop, gate-level
  simulation, equivalence, macros, crossings, and in electrical the port buffer item: every
  ``scan_in`` port now meets a buffer.
* Slack: setup -1.757 ns at the slow corner, 276 of 38,095 endpoints, 63.18 ns in all (the path
  above); hold in function mode -0.030 ns at the fast corner, 21 of 37,400 endpoints
  (``capture_data[173]_reg`` to ``u_transfer.sample_data[173]_reg``); hold in scan shift
  -0.048 ns at the fast corner, 31 of 37,521 endpoints (``u_apb.g_beam[12].g_present.focus[9]_reg``
  to ``u_commit.capture_focus[153]_reg``).
* Electrical: 197 pins over in slew and 133 in capacitance at the slow corner (worst
  ``_092472_/B1`` at 3.874 ns against 2.507; ``u_transfer.sample_data[122]_reg/Q`` 389.4 fF
  against 300); 13 SRAM ``A_DIN`` pins over in slew and 37 pins in capacitance at the typical
  corner; 2 and 2 at the fast corner.
* Clocks: clock-pin slew at the typical corner 161.13 ps against 150 ps on 2 of 18,654 pins.
* Record: ``runs/signoff.csv`` still holds R1's figures.

The function-mode hold miss had no pending row, which is why the verdict is FAIL and not OPEN;
``signoff/pending`` now lists it with every other miss at R20's figures. Sign-off was not run
again after that change.

Project checks on R20's final database
--------------------------------------

``make FINAL_INPUT=5_route -k clock-targets scan_sim_final floorplan-final power-sources-check``
at commit 9baed81:

* clock-targets, slow corner: the latest ``clk_core`` sink at 2.761 ns against 2.7 (FAIL; 2.321
  ns on the clock-tree stage's estimate in ``reports/cts_summary.txt``); skew 0.404 ns, every
  SRAM offset within 0.15 ns of plan (-0.905 to -0.985 ns against -0.90), ``clk_smp`` skew
  0.135 ns, worst ``clk_smp`` to transfer pair 0.236 ns, hold buffers 1.470 % of standard-cell
  area: pass. Fast corner: every target passes (insertion 1.177 ns).
* scan_sim_final: SCAN SHIFT PASS, 8 chains.
* floorplan-final: PASS.
* power-sources-check: the committed feed points match the final grid.

The ECO stage on R20
--------------------

The ECO stage ran on R20's routed database in the next working session (``make
BUILD=build/c20/mbf_tile NUM_THREADS=8 ROUTE_THREADS=11 eco`` at commit f2c9906, 2 h 57 min:
extraction 3 min, repair and reroute with three antenna rounds 2 h 49 min, the extraction of
the result 5 min). It is the first run of ``flow/eco_report.tcl``, which measures the stage's
database in a session of its own. The stage made setup worse:

.. code-block:: text

   routed, func:    setup WNS slow -1.811 ns, TNS -102.848 ns; hold WNS fast -0.052 ns, slow 0.056 ns
   after ECO, func: setup WNS slow -3.972 ns, TNS -2811.473 ns; hold WNS fast 0.014 ns, slow 0.173 ns

   pins over the limit (reports/eco_before.txt, reports/eco_after.txt, slow corner):
                    slew 184 -> 298   capacitance 124 -> 163   fanout 35 -> 7

What the stage did (``logs/eco.log``): electrical repair put in 168 buffers on 253 nets and
resized 6 cells; setup repair resized 376 cells (its own figure -0.609 ns, 13 endpoints left);
13 weak drivers got a buffer; hold repair put in 704 buffers in function mode and 22 in scan
shift. 9,460 nets were routed again (8,521 lost their wires, 3,064 of them on SRAM pins and
ports), the detailed route ended with no violation after 17 iterations, and the antenna rounds
went 145 nets, 7, 1 and left 1 net over the ratio after the third round (``ANTENNA_ROUNDS`` is 3).
Hold is met at both corners on the new extraction. The -13.318 ns that R14's ECO read in the
router's session is therefore not an artefact of extracting in that session: measured in a
session of its own, the stage's database is worse than its input on R20 too.

E23: net capacitance before and after the stage. A diagnostic outside the flow compared each
net's total capacitance in the stage's input extraction (``eco_slow.spef``) with the one of its
result (``eco_after_slow.spef``), both at the slow corner:

.. code-block:: text

   nets before 116,310, after 117,217; total over the common nets 2,177.6 pF -> 2,178.6 pF
   common nets grown by more than 0.02 pF: 374 (largest +0.738 pF, 0.110 -> 0.849 pF)
   new nets by driver:  wire      109 nets, 105 over 0.1 pF, largest 0.871 pF
                        fanout     57 nets,  39 over 0.1 pF, largest 0.632 pF
                        load_slew   2 nets,   2 over 0.1 pF, largest 0.361 pF
                        hold      726 nets,   1 over 0.1 pF, largest 0.113 pF
                        others     13 nets,   0 over 0.1 pF

E24: where those nets run (a read of ``5_1_eco.odb``, outside the flow). The electrical repair's
``wire`` buffers stand at the far end of the nets they split: ``wire22158`` (``sg13g2_buf_1``)
stands at y = 453.6 um and drives one ``nand2_1`` input at y = 1,496.9 um (1,043 um away, 0.871 pF,
7 ns of slew), and ``wire22159`` and ``wire22223`` do the same beside it. The stage's log shows
why: the electrical repair starts with ``EST-0027 no estimated parasitics. Using wire load
models.`` Repair in this session reads the extracted parasitics of the nets that exist, and a
net that it makes has no parasitics at all, so a buffer that leaves a millimetre of wire behind
it looks like a repair. Among the grown common nets, some rerouted nets detour far beyond their
pins' box: ``net4845`` (a ``buf_1`` and four loads within 10.6 x 189 um) went from 0.043 pF to
0.421 pF and is on the worst asynchronous path.

E25: the guides of the nets routed again (guide boxes per net in ``5_route.odb`` and in
``5_1_eco.odb``, outside the flow). The incremental global route gave 2,664 existing nets other
guides: 2,129 got more boxes, 521 more than twice as many, 124 more than four times, 19 more
than eight times; over those nets the boxes went from 35,183 to 54,754. ``net4845`` went from
15 boxes to 115 although its driver moved 2.4 um, ``net8223`` from 18 to 204 with its pins in
place, and the SRAM pin net ``_064585_`` (a tie cell to ``A_BM[27]`` of bank 5) from 24 to 155.
The detailed router follows those guides. The incremental route also counted far less room than
the global route stage had: its congestion table gives 1,806,708 resources in all and 166,109 on
Metal2, against 3,404,298 and 667,733 in the global route stage, so it routed the changed nets
around space that it took as full. Why its resources are so few (the routed wires of the nets
it keeps, or their guides, counted as blockage) was not read.

So the ECO stage is harmful as built, for two reasons: its buffering on extracted parasitics
judges the new nets without wire, and its incremental global route sends changed nets on long
detours. R20's ECO database was not signed off. The final stage's default input is
now the routed database (``FINAL_INPUT`` = ``5_route``) until the stage repairs only what it can
judge (sizing, hold buffers beside their loads, and driver buffers whose placement is checked);
that change to the stage has not been made or run.

DRC with the kit's extra rules
------------------------------

The release mode leaves out the kit's extra DRC rules above 10,000 cells, so they were run
apart on R20's final GDS (copies of ``final.gds``, ``final.odb`` and ``synth.v`` in
``build/c20nr``, so that the ECO stage's rebuild of ``build/c20`` could not change them under
the check): ``signoff run signoff/mbf_tile.toml --only drc -D build=build/c20nr/mbf_tile --out
build/c20nr/signoff/drc -j 3`` at commit f2c9906 ran 862 KLayout rules (the release run, 590) in 3 h 16 min
and found no marker (``runs/r20-drc-extra.txt``). The check notes that it did not check density and did not
look inside the SRAMs, which are the kit's.
