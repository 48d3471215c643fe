R21: a slew and capacitance margin in the global-route stage's electrical repair
================================================================================

R21 takes R20's databases up to the scan-shift hold stage (``build/c20``, flow commit 48318ee,
RTL 15eb732) and reruns the global route stage onwards in ``build/c21`` at flow commit d505b02,
whose only change is a margin of 20 % on slew and capacitance in the global route stage's
electrical repair (``GR_SLEW_MARGIN``, ``GR_CAP_MARGIN``), eight threads, 11 for the router. The
margin follows diagnostic E22 of record R20: nets estimated over 80 fF extracted 16 % higher at
the median, and R20's worst routed path ran through a net that passed on the estimate. The
stage databases were copied from ``build/c20`` with their stamps, whose build paths were
rewritten, so that make reran only the stages whose inputs changed.

Global route
------------

From ``logs/route_global.log``; R20's figures in the second column:

.. code-block:: text

                                 R21                            R20
   electrical repair             431 buffers on 436 nets,       59 buffers on 98 nets,
                                 16 cells resized               1 cell resized
                                 (160 slew, 298 capacitance     (62 slew, 36 capacitance
                                 violations found)              violations found)
   after electrical repair       -1.601 ns, TNS -859.426 ns     -1.601 ns, TNS -864.885 ns
   after timing repair           -0.699 ns, TNS -20.264 ns      -0.615 ns, TNS -11.593 ns
   after chain removal           -0.704 ns, TNS -29.978 ns      -0.688 ns, TNS -23.927 ns
   after second timing repair    -0.091 ns, TNS -0.344 ns       -0.339 ns, TNS -0.888 ns
   hold, fast corner             +0.050 ns                      +0.050 ns
   overflow                      0                              0
   design area                   3,008,132 um2                  3,000,918 um2

The global route ended within the 0.1 ns of setup that detailed routing should start from,
which R18 to R20 (-0.339 ns) did not.

Detailed route
--------------

Violations after each iteration (``logs/route_detail.log``), 2 h 23 min, partly beside the ECO
stage's detailed route on R20 (``build/c20``), so the machine was oversubscribed for about an
hour:

.. code-block:: text

   route:           76,976  38,073  35,496  2,745  605  186  89  51  46  46  44  11  3  3  0
   antenna round 1: 1,126 nets over the ratio; 26,923  3,672  2,910  253  71  15  15  3  2  2  2  0
   antenna round 2: 25 nets;  1,080  120  78  0
   antenna round 3: 2 nets;   44  5  0
   final check:     0 net violations

Antenna rounds 1 h 21 min; the routed database was written 3 h 50 min after the global route
stage ended. Wire 10.74 m, design area 3,015,872 um2 (69 % of the core).

Routed timing
-------------

Made final without the ECO stage (``make BUILD=build/c21/mbf_tile gds`` at commit de96f16, whose
final stage takes the routed database by default), from the final stage's own report
(``reports/final_timing.txt``, extracted, corners at 111 % and 89 % of the nominal RC):

.. code-block:: text

          R21                                               R20
   slow:  setup WNS -0.990 ns, TNS -60.425 ns; hold 0.059   setup WNS -1.811 ns, TNS -102.848 ns; hold 0.056
   fast:  setup WNS 3.147 ns; hold WNS -0.048 ns, TNS -0.793 ns   setup 3.097 ns; hold -0.052 ns, TNS -1.389 ns

The worst setup path has the same shape as R20's: from ``u_memory.g_bank[4].u_bank.frame_slot[5]_reg``
through the lane window select to ``g_beam[0].g_subaperture[1].g_lane[0].lane_window_data[46]_reg``,
ending in a ``nand3_1`` (``_093060_``) that drives 0.201 pF at a slew of 2.709 ns (2.166 ns in the
gate) and an ``o21ai_1`` (1.402 ns). The margin took R20's worst net off the list, but a
``nand3_1`` on a 0.2 pF net in the lane window select is still the limit: the slew there is over
the 2.51 ns limit by 8 %, so its global-route estimate must have been under the 20 % margin;
that estimate was not read.

Sign-off without the ECO stage
------------------------------

``signoff run signoff/mbf_tile.toml --release -D build=build/c21/mbf_tile --out
build/c21/mbf_tile/signoff/route -j 11`` at commit de96f16 (38 min; verdict lines in
``runs/r21-signoff.txt``):

.. code-block:: text

   SIGNOFF FAIL mbf_tile (not signed off): 26 passed; failed: slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults

* Pass: LVS, DRC on the kit's main rules, routing, antenna, static IR drop, gate-level
  simulation, equivalence, macros, crossings, and the port buffer item, as on R20.
* Slack: setup -0.916 ns at the slow corner, 165 of 38,095 endpoints, 34.09 ns in all (R20:
  -1.757 ns, 276, 63.18 ns); hold in function mode -0.027 ns at the fast corner, 8 endpoints
  (``capture_data[207]_reg`` to ``u_transfer.sample_data[207]_reg``; R20: -0.030 ns, 21); hold in
  scan shift -0.051 ns at the fast corner, 11 endpoints (R20: -0.048 ns, 31).
* Electrical: 80 pins over in slew and 10 in capacitance at the slow corner (R20: 197 and 133),
  5 SRAM ``A_DIN`` pins in slew and 2 pins in capacitance at the typical corner (R20: 13 and 37),
  none at the fast corner (R20: 2 and 2).
* Clocks: clock-pin slew passes (R20: 161.13 ps on 2 pins); the check fails only because its
  pending row no longer fails. The row was removed after the run; sign-off was not rerun.
* Record: ``runs/signoff.csv`` still holds R1's figures.

Project checks (``make clock-targets`` at commit de96f16, then ``make -k scan_sim_final
floorplan-final power-sources-check clock-targets`` at 419bf34, whose flow is the same): scan shift
passes through 8 of 8 chains, the floorplan check passes, the supply feed points match, and
clock targets fail only the latest ``clk_core`` sink at the slow corner, 2.781 ns against 2.7
(R20: 2.761 ns); skew 0.413 ns, SRAM offsets -0.919 to -1.003 ns, ``clk_smp`` skew 0.140 ns,
worst pair 0.254 ns, hold buffers 1.464 %; the fast corner passes.

What R21 says: the margin halves the routed setup miss and removes most of the slew and
capacitance misses, at a cost of 6,490 um2 of design area after routing (0.2 %). The remaining setup misses are
the same kind of path as R20's, weak gates of the lane window select on nets from the bank
channels. Next: read those nets' global-route estimates against their extraction, and try a
larger margin or a stronger gate on that select; neither has been run. The ECO stage was not run
on R21.
