R1: first routed tile, GDS and the whole sign-off run
=====================================================

This run takes RTL 15eb732 from synthesis to GDS in the default build folder with ``make gds`` at flow commit the commit that adds this record, eight threads, and then runs ``signoff run signoff/mbf_tile.toml`` in full and the project's own checks on the result. It is the first run with detailed routing, extracted parasitics and a GDS.

Clock tree
----------

The tree stage now reads the scan-stitched placement. Two changes against run C1 came from its figures:

* C1's worst ``clk_core`` sink arrived at 2.849 ns, over the 2.7 ns limit, with the clock wires estimated at the platform's clock figure (2.49 ohm and 0.145 fF per um, a Metal2-like wire). Clock nets are now routed on Metal4 and Metal5 (``CLOCK_LAYERS``), which global routing had left 88 % free, and estimated on them (``flow/clock_wires.tcl``). The latest register sink fell to 2.125 ns at the slow corner before skew trimming, and the register mean to 1.915 ns (plan 2.0 ns).
* With faster register branches, the hand-built SRAM branch (buffers every 600 um) arrived too late: the lead was 0.673 ns (slow) and 0.303 ns (fast) against 0.9 and 0.43. Its buffers now stand every 1200 um (``SRAM_BRANCH_DISTANCE``), and the lead came out at 0.813 ns and 0.349 ns, inside the 0.15 ns tolerance at both corners.

The transfer registers (338 ``clk_core`` flops that capture from ``clk_smp``) sit behind the two clock gates of ``u_transfer`` (``sample_clk``, 320 sinks, and ``period_clk``, 19 sinks), so the tree builder gives them branches of their own below those gates. ``clk_smp`` needed no delay at its port: its mean lands 0.068 ns (slow) and 0.040 ns (fast) after the transfer registers, against a plan of 0.1 ns.

Figures of ``scripts/report_cts.tcl`` on ``3_cts.odb`` (estimated parasitics, clock wires on Metal4 and Metal5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - setup WNS, hold WNS (ns)
     - +0.011
     - +0.042
   * - ``clk_core`` latency min / mean / max (ns), 17,603 pins
     - 1.771 / 1.929 / 2.145
     - 0.801 / 0.875 / 0.983
   * - SRAM latency and lead (ns), plan 0.9 slow, 0.43 fast
     - 1.124 to 1.134, 0.795 to 0.805
     - 0.540 to 0.550, 0.325 to 0.335
   * - ``clk_smp`` skew, lag on the transfer registers, worst pair (ns)
     - 0.077, 0.068, 0.142
     - 0.046, 0.040, 0.089
   * - hold buffers
     - 554 cells, 0.42 % of standard-cell area
     -

Global route
------------

Overflow is 0 after the router's extra iterations (Metal2 41.1 %, Metal3 51.1 %, Metal4 10.1 %, Metal5 11.6 %). On global-route parasitics setup fell to -5.242 ns (TNS -1,061 ns), as in C1 (-4.769 ns). The tool's own lines on the worst path:

::

    8    0.369    1.890    1.311    3.784 v fanout37773/X (sg13g2_buf_1)
    1    0.397    5.936    4.182    9.830 ^ _081402_/Y (sg13g2_o21ai_1)
   ...
   u_memory.g_bank[2].u_bank.g_hold[5].samples_q[5]_reg/D        -5.242   slack (VIOLATED)

Diagnosis: ``_081402_`` drives one load with 0.397 pF. It stands at (111, 1074) um, its load ``_081403_`` at (113, 907) um, in the next bank channel of the west column. The placer saw 166 um between them; the route cannot cross the bank between the channels, whose SRAM blocks Metal1 to Metal4, so its guide runs east past the SRAM's end and back, about 1.9 mm. Bank 2's hold logic is split over two channels. The stage's electrical repair (333 buffers in 240 nets) and setup repair (412 cells resized, 207 buffers) took setup back to -0.286 ns; the antenna diodes (298) and fill then left -0.655 ns (TNS -4.767 ns) and hold +0.002 ns. Detailed routing was started at -0.655 ns, not at timing nearly met, because this pass had to reach a GDS and a whole sign-off run; the fix belongs in placement and is listed below (design review, case R3-5).

Detailed route, extraction and GDS
----------------------------------

The first detailed route ran at eight threads with no iteration limit. The router's own lines after its first two iterations:

::

    [INFO DRT-0199]   Number of violations = 108736.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     18      0      2      0      0      0      0      0
    Metal Spacing        0      0  16118      0    732      0    827      0    607
    Recheck            176      0  11682      0   6202      0   1822      0   1561
    Short                0    187  48618    281  16909     53   1451     27   1456
    [INFO DRT-0267] cpu time = 07:14:18, elapsed time = 00:57:05
    ...
    [INFO DRT-0199]   Number of violations = 68726.

Iteration 0 took 57 min and iteration 1 48 min. Most violations are shorts and spacing on Metal2 and Metal3, the layers that carry 81 % of the wire (Metal2 2.93 m, Metal3 4.39 m, Metal4 0.78 m, Metal5 0.91 m after iteration 0), while global routing left Metal4 and Metal5 about 90 % free. At that rate the router would not have finished within the session, so it was stopped during iteration 2. A probe of global routing with the adjustments raised to 0.5 (Metal2), 0.4 (Metal3) and 0.1 (Metal4, Metal5), which would move wire to the upper layers, still had overflow after 34 of its 50 extra iterations (50 min) and was stopped too.

The routed run of this record therefore stops the router after iteration 1 (``DETAIL_ROUTE_END_ITER``), at 14 threads with nothing else running, and takes no antenna round after routing (``ANTENNA_ROUNDS`` = 0). Its layout is not clean, and the sign-off run below judges it as it is.

The capped route ended as iteration 1 of the first route had: 108,736 violations after iteration 0 (40 min at 14 threads, the same count as at eight) and 68,726 after iteration 1. ``check_antennas`` then found 239 nets (269 pins) over the ratio, with the 298 diodes of global routing in place. ``flow/final.tcl`` renamed 200 nets that shared the name of the buffer that drives them (the tree stage names both alike, and Yosys refuses such a netlist), wrote the final database and extracted both corners with the kit's OpenRCX rules. On that extraction (``reports/final_timing.txt``):

::

    slow: setup WNS -2.968 ns, TNS -541.125 ns; hold WNS -0.194 ns, TNS -1.289 ns
    fast: setup WNS 3.288 ns, TNS 0.000 ns; hold WNS -0.128 ns, TNS -1.231 ns

The worst setup path runs from ``u_memory.g_bank[2].u_bank.frame_slot[7]_reg`` to ``g_beam[0].g_subaperture[0].g_lane[1].lane_window_data[40]_reg``, a bank-to-lane path of the kind that case R3-5 describes; with 68,726 violations left, many nets are routed with shorts or detours, so these figures only bound what a clean route would give. ``scripts/def2gds.py`` streamed the GDS (166 MB) with the kit's cell and SRAM layouts. The picture ``routed.png`` shows the wiring.

Sign-off
--------

``signoff run signoff/mbf_tile.toml --out build/mbf_tile/signoff/full -j 11 --record`` was started on the final database and GDS at 15:37 UTC. Before it, the crossing schemes and the function-mode case analysis were tried on the clock-tree database (with its nets renamed): crossings 7 of 7, structure 6 of 6, size 2 of 2, equiv 6 of 6 (61 s), rtl 6 of 6 (258 s), and with ``--early`` sdc 22 of 22, constrained 19 of 19, exceptions 3 of 3. At the time of writing the whole run had passed lock, design, size, bench (17 of 17), placement, structure, coverage, grid, macros, equiv, crossings, parasitics, corners and mutants, and failed three checks, in the tool's own lines:

::

    FAIL  antenna      0 of 1 items passed, 269 s
            fail nets: 239 nets break an antenna rule: ... _000828_ on Metal3 at u_memory.g_bank[5].u_arbiter.miss_increment[3]_reg/D (ratio 433.48, at most 200.00) and 236 more
    FAIL  electrical   6 of 19 items passed, 594 s
            fail slew/func/slow_1p08V_125C: 301 pins over; worst _092507_/B 6.781 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 142 pins over; worst place27899/X 539.8 fF (at most 300)
            fail slew/func/fast_1p32V_m40C: 7 pins over; worst u_memory.g_bank[2].u_bank.u_ram.u_macro/A_ADDR[7] 0.5137 ns (at most 0.38)
    FAIL  slack        29 of 39 items passed, 605 s
            fail setup/func/slow_1p08V_125C: -2.904 ns (at least 0) ... 405 of 38096 endpoints miss, by 293.4 ns in all
            fail hold/func/fast_1p32V_m40C: -0.13118 ns (at least 0) ... 21 of 37400 endpoints miss, by 0.87 ns in all
            fail hold/shift/slow_1p08V_125C: -0.41448 ns (at least 0), commit_clear_reg/Q to u_commit.capture_clear_reg/D; 693 of 37521 endpoints miss
            fail output_hold/shift/fast_1p32V_m40C: -0.091634 ns (at least 0), prdata[26]_reg/Q to scan_out[7]

The shift-mode hold misses come from paths that the flow never repaired: it repairs hold in function mode only, where the pclk to clk_core copies are false paths for hold. The worst setup and hold path of each mode and corner is in ``r1-paths.txt``. Each miss stands in ``signoff/pending`` with its figure. Later in the run gatesim (24 of 24), power (5 of 5), exceptions, constrained, sdc and rtl passed, and clocks failed (20 of 22 items: clock-pin slew at the typical corner up to 349.96 ps against 150 ps on 46 of 18,654 pins). Then ir passed (2 of 2, with the supply fed at the 385 TopMetal2 crossings of each rail), and routing and lvs failed:

::

    FAIL  routing      4 of 18 items passed, 2030 s
            fail rules/Metal_Spacing/Metal2: 16807 ... VDD and _000244_ at 72.000 313.972 um ... and 16804 more
            fail rules/Short/Metal2: 14833 ... VDD and _000244_ at 72.000 313.717 um ... and 14830 more
            fail rules/Short/Metal3: 2136 ...
    FAIL  lvs          9 of 10 items passed, 2155 s
            fail shorts: 2985 shorts: VDD [_067140_/VDD (823.20, 470.61)] with VSS [_067140_/VSS (823.20, 470.61)] ...

drc and the project group (goals, faults, levels, record) were still running at 17:32 UTC, nearly two hours into the run, when the session that started it ended, and that run ended with it. The whole run was made again on the same final database and GDS (nothing in ``build/mbf_tile`` changed between the two) with ``signoff run signoff/mbf_tile.toml --out build/mbf_tile/signoff/full -j 8 --record`` at commit 04df40c, its pending list already holding the drc row that commit 4558a8a adds, started at 18:17 UTC the next session and ended after 3 h 10 min, of which drc took 10,432 s. Every check before drc gave the same item counts and worst figures as above (compared line by line for antenna, electrical, slack, clocks, routing and lvs). The tool's own lines for the rest and the verdict:

::

    OPEN  drc          3 of 13 items passed, 10432 s
            fail rule/M2.a: 92 of '5.17. M2.a: Min. Metal2 width: 0.2 μm.' ...
            fail rule/M2.b: 12100 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' ...
            fail rule/M3.b: 361 ...   fail rule/M4.b: 150 ...   fail rule/M5.b: 34 ...   fail rule/M5.e: 12 ...
            fail rule/M2.d: 2 ...     fail rule/metal2_drw_Offgrid: 2 ...   fail rule/V1.b: 1 ...   fail rule/V2.b: 1 ...
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN mbf_tile (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: every failing check is on the pending list, and the design is not signed off. drc joined the pending list before this run, on the router's own count; its row now carries the deck's figures. ``runs/signoff.csv`` is written by ``signoff run --record`` and holds this run's main figures (setup slack -2.904 ns, hold slack -0.414 ns, wire length 8.99 m, power 169.2 mW, die area 4.554 mm2). ``make views`` built the hand-off views from the final database.

Project checks
--------------

On the flow's extraction of the final database, ``scripts/check_clock_targets.tcl`` (``make clock-targets``) misses 6 of 13 targets at the slow corner and 2 of 13 at the fast corner:

.. list-table::
   :header-rows: 1

   * - Target
     - Slow
     - Fast
   * - ``clk_core`` worst sink, 2.7 ns or less
     - 2.975 (missed)
     - 1.278
   * - ``clk_core`` skew of unscheduled sinks, 0.6 ns or less
     - 0.989 (missed)
     - 0.428
   * - SRAM offsets, plan -0.90 / -0.43 ns within 0.15 ns
     - -0.629 to -0.809 (banks 2, 3, 6, 7 missed)
     - -0.271 to -0.374 (banks 6, 7 missed)
   * - ``clk_smp`` skew, worst transfer pair, 0.5 ns or less
     - 0.088, 0.157
     - 0.039, 0.104
   * - hold buffers, 8 % or less of standard-cell area
     - 0.65 %
     - 0.65 %

The register mean rose from 1.93 ns on the tree's estimate to 2.157 ns, and the latest sink from 2.145 to 2.975 ns: with 68,726 violations left, clock nets too are routed with detours. ``clk_smp`` now arrives 0.07 ns before the transfer registers rather than 0.1 ns after them, still well inside the 0.5 ns pair limit. ``make scan_sim_final`` shifts a pattern through all eight chains of the final netlist (SCAN SHIFT PASS: 8 chains), and ``make floorplan-final`` passes on the final DEF. ``make clock-targets-fail-demo`` fails the clock check on the database before the tree, as it must (12 of 13 targets missed).

What failed or was not checked
------------------------------

* Detailed routing is not converged: 68,726 router violations, and no antenna round after routing (239 nets over the ratio).
* Setup misses by 2.968 ns at the slow corner and hold by 0.128 ns at the fast corner on the flow's extraction. Case R3-5 (a bank's logic on both sides of its SRAM) is not fixed.
* The tree stage still names buffers and nets alike; only the final stage renames the nets.
* Clock targets missed on the routed database: worst clk_core sink 2.975 ns and skew 0.989 ns at the slow corner; four SRAM offsets at the slow corner and two at the fast corner outside 0.15 ns of plan.
* The whole sign-off run's verdict is SIGNOFF OPEN (22 checks passed; routing, antenna, drc, lvs, slack, clocks and electrical fail and stand in ``signoff/pending``); the design is not signed off.
