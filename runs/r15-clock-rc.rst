R14 routed and signed off before the ECO, the ECO stage, R15 and R16: estimates at the corners' RC
==================================================================================================

R14's detailed route (``build/c14``, flow commit 88e57fa, 11 threads)
----------------------------------------------------------------------

Detailed routing of R14's global route ended with no violation after 17 iterations, in 3 h 36 min
with the three antenna rounds, while sharing the machine:

.. code-block:: text

   violations by iteration:  77,598  37,592  35,339  3,183  557  230  170  93  33  33  29  27  22  22  2  2  0
   antenna round 1: 1,275 nets, 1,599 diodes and 15 jumpers; rerouted to 0 in 14 iterations
   antenna round 2: 39 nets; rerouted to 0 in 5 iterations
   antenna round 3: 1 net; rerouted to 0; then 0 net and 0 pin violations (ANT-0002, ANT-0001)
   area 2,983,452 um2

On the parasitics extracted by the ECO stage (OpenRCX, 111 %) the routed block has setup
-1.658 ns (TNS -446 ns) at the slow corner and hold -0.003 ns at the fast one. The worst setup
path is an SRAM address: ``u_memory.g_bank[1].u_bank.frame_slot[0]_reg`` to bank 1's
``A_ADDR[0]``, through an ``a221oi_1`` and a ``nand4_1`` that drive 0.166 and 0.112 pF of
routed wire with 3.2 and 2.3 ns slews.

R14's ECO stage (``build/c14``, flow commit fbfa533, 11 threads)
---------------------------------------------------------------

Repair on the extracted parasitics: 263 buffers and 7 resized cells for slew, capacitance and
fanout; 879 cells upsized and 289 pin swaps for setup (-1.658 to -1.416 ns on the repair's
figures, the worst endpoint bank 1's ``A_ADDR``); 349 hold buffers. 10,034 nets were to be
routed again (3,062 of them for being on SRAM pins or ports), 9,361 of them lost their wires,
and the incremental global route rerouted 3,253 nets and ended at once with 37 overflow. No
``DRT-1010`` followed. But the detailed router's first iteration reported 500,315 violations at
30 % of its work, where R14's first detailed route had 13,247 at the same point, and it
advanced 10 % in about ten minutes. The stage was stopped. On a fresh read of R14's
``5_route.odb``, ``drt::check_drc`` found no violation in two 200 x 200 um boxes (one in the
south logic, one on the west port edge), so the router does read the saved wires. The cause is
not found. Two differences from the routing stage's antenna rounds, which reroute incrementally
without such counts, are open leads: the ECO runs the router with the fill cells out and before
``global_connect`` has tied the new cells' supply pins, and it reroutes about eight times as
many nets, spread over the whole core.
Flow commit 117fe30 makes each of the ECO's detailed routes run as the antenna rounds do, with
the fill in place and ``global_connect`` before it. It has not been run.

R14's sign-off without the ECO (``build/c14e``, commit 1a11284)
--------------------------------------------------------------

``build/c14e`` takes R14's ``5_route.odb`` as its ``5_1_eco.odb`` and runs the final stage
(with the kit's SRAM view restored: 64 band rectangles back in the macro, 512 block obstructions
removed) and the GDS. This skips the ECO stage, which departs from the flow.
``signoff run signoff/mbf_tile.toml --release -D build=build/c14e/mbf_tile`` took 38 minutes
(verdict lines in ``runs/r14-signoff.txt``):

* SIGNOFF FAIL, 23 checks passed. LVS, DRC on the kit's main rules, static IR drop, routing,
  antennas, gate-level simulation (24 of 24), equivalence, crossings and the port budgets pass.
* macros, drc and exceptions fail only because their pending rows no longer fail: the restored
  SRAM view matches the kit's LEF, NW.b1 is clean with the groups 3.66 um apart, and the scan_en
  exceptions are out of sign-off's function mode. The rows are removed.
* slack: setup -1.650 ns on 988 of 38,100 endpoints (bank 1's ``A_ADDR[0]``); hold in function
  mode passes, and scan shift misses by 0.045 ns on one endpoint (``scan_in[5]`` to bank 1's
  arbiter).
* clocks: clock-pin slew at the typical corner 164.1 ps on 2 of 18,654 pins (R11d: 223.4 ps on 24).
* electrical: 212 pins over in slew and 209 in capacitance at the slow corner.
* record: ``runs/signoff.csv`` still holds R1's figures.
* The kit's extra DRC rules were not run: the release mode skips them above 10,000 cells.

``make clock-targets`` on the same database: at the slow corner the latest clk_core sink is at
2.756 ns against 2.7 (R11d: 3.146), skew 0.479 ns (R11d: 0.788), and every SRAM lead is within
0.15 ns of plan (banks 0 to 7: 0.845 to 0.919 ns, plan 0.90); 12 of 13 targets pass. The fast
corner passes all 13. Hold buffers are 1.538 % of the cell area. The floorplan check passes on
the final DEF (``make floorplan-final``).

R16 (``build/c16``, flow commit 2652437): R15's placement with R14's tree and the per-corner RC
--------------------------------------------------------------------------------------------

.. code-block:: text

   tree:          skew trim latest 2.309 ns, 928 trim buffers; register mean 2.104 ns slow;
                  SRAM lead 0.867 ns slow, 0.382 ns fast
   global route:  overflow 0; setup -1.806 ns before repair, -0.704 ns (TNS -13.6 ns) after;
                  hold +0.048 ns; area 3,000,052 um2

Its worst path at global route runs through 25 ``rebuffer`` buf_1 cells in series (3.4 ns),
from ``counter_clear_reg`` to ``u_counters.count[20]_reg``: the timing repair after global
route strings a rebuffer chain, which ``remove_rebuffer_chains`` removes only before the
incremental route starts. R16 is the global route for the next detailed route once that chain
is dealt with.

Routed clock latency (R11d)
---------------------------

On R11d's routed database the latest clk_core sink arrives at 3.146 ns at the slow corner
against 2.265 ns on the tree's placement estimates (``make clock-targets`` on ``build/c11e``).
Its path was read three ways: on the extracted parasitics that the ECO stage writes
(``build/c11c/mbf_tile/eco_slow.spef``, OpenRCX with the kit's rules at 111 %), and on the
global-route estimates of ``4_1_route_global.odb``, both with ``report_checks -format
full_clock_expanded`` to ``u_memory.g_bank[2].u_bank.frame_slot[7]_reg/CLK``:

.. code-block:: text

   stage                                       global-route estimate   extracted
   clkport_clk_core .. clkbuf_regs_0 (8 bufs)        1.022               1.079
   clkbuf_0 .. clkbuf_4_7_0 (5 levels)               0.757               0.885
   clkbuf_7_63__f (drives 6 leaf buffers)            0.221 (0.420 pF)    0.288 (0.501 pF)
   wire and clkbuf_leaf_207                          0.695               0.885
   sink                                              2.702               3.143

Two causes, each seen in these lines:

* The estimates are nominal at every corner. The platform's RC figures (``setRC.tcl``) are
  fitted to the kit's nominal OpenRCX model, while extraction at the slow corner takes that
  model at 111 % in resistance and capacitance, so wire delay runs about 1.23 times the
  estimate. The buffer levels whose delay is mostly wire are 16 to 37 % slower extracted.
* One net of the H-tree's last level, ``clknet_7_63__leaf_clk_core_regs``, drives six leaf
  buffers spread over 898 um (half-perimeter) on both sides of a bank column. Routed on
  Metal4 and Metal5 round the column it took 2,403 um of wire, and the wire to its farthest
  leaf buffer cost 0.7 to 0.8 ns. The tree's placement estimates see neither the detour nor the
  wire's delay; the global route's estimate sees most of it (0.695 ns). Other tree nets of
  that level span up to 1,343 um (``clknet_7_105__leaf``). R14's tree has the same kind of net
  (``clknet_7_111__leaf`` 1,060 um, ``clknet_7_63__leaf`` 1,010 um, read from
  ``3_1_shift_hold.odb``).

On R14's global route (``build/c14``) the latest clk_core sink is at 2.454 ns on the
global-route estimates, nominal RC.

Change (flow commit f083993)
----------------------------

* ``flow/rc.tcl`` replaces the platform's RC file in every stage: it reads the platform's
  figures and sets them per corner at 111 % (slow) and 89 % (fast), the factors that the ECO and
  final stages apply to extraction. The clock wires' figures follow per corner. The file fails on
  a line that it does not parse; it was seen to fail on a line that already names a corner.
* ``flow/cts.tcl``, section Long tree nets: the loads of every tree net wider than
  ``CTS_NET_SPAN`` (400 um) are split at the widest gap along the longer side until each group
  spans 400 um or less, and each group more than 200 um from the driver gets a buf_16 at its
  centroid.

R15 (``build/c15``) repeats the whole flow with both, from the same synthesis, through global
route (flow commit fbfa533, two threads).

R15 (``build/c15``): worse on every count, and the wide-net split goes
-----------------------------------------------------------------------

.. code-block:: text

                                           R14 (c14)            R15 (c15)
   detailed placement, setup WNS / TNS     -0.874 / -269 (R13)  -1.257 / -1,457 ns   (ideal clocks)
   buffers on wide tree nets               -                    263
   skew trim: latest sink, buffers added   2.243 ns, 638        2.675 ns, 4,127      (placement estimates)
   clk_core register mean, slow            2.036 ns             2.445 ns
   global route, setup WNS / TNS           -0.557 / -213 ns     -2.802 / -31.8 ns
   global route, latest clk_core sink      2.540 ns             2.648 ns
   area after global route                 2,974,466 um2        3,070,014 um2

R14's global-route figures here are its database re-estimated with ``flow/rc.tcl``
(``estimate_parasitics -global_routing``, the same RC as R15); with the platform's nominal RC
the stage had reported -0.118 ns and a latest sink of 2.454 ns. R13's placement figures are on
nominal RC.

The split put a buffer on 263 branches. The tree is balanced on placement estimates, which see
the added buffer but not the wire it saves, so those branches became the latest, and the skew
trim then delayed nearly every other leaf net to match: 4,127 trim buffers, 0.41 ns more on the
register mean and 95,548 um2 more area. The split is taken out of ``flow/cts.tcl``; a tree that
is to gain from it needs its balance judged on routed-wire estimates. The per-corner RC stays:
it makes the estimates match what extraction will find (R14's setup at global route reads
-0.557 ns with it, against -0.118 ns without), and no stage below placement has a reason to
time on nominal wires at the slow corner.

The ECO stage
-------------

R11d's ECO (flow commit 076c4ae) did not end: its incremental global route of 5,965 nets was
still in maze search after 60 minutes with nothing in the log. That call gave no congestion
bound (50 iterations by default), allowed no congestion, and ran on default routing resources,
not the global route stage's. Three trials followed on a copy of R11d's routed database
(``build/c11f``, four threads, flow commits b56bdf9 to fbfa533):

* A whole global route instead of the incremental one, with the stage's layer adjustments and
  30 congestion iterations, ended with 10 overflow. But every net then had a new guide, and the
  detailed router routed every net again: 10 % of its first iteration took 12 minutes, as long
  as a first detailed route. Stopped.
* The incremental route again, on the global route stage's layer adjustments, with
  ``-allow_congestion -congestion_iterations 10 -verbose``: it rerouted 3,387 nets and ended at
  once with 25 overflow (``GRT-0009``, ``GRT-0096``). The detailed router's first iteration then
  met 63 routed wires that it could not read back, each reported as a non-orthogonal wire
  (``DRT-1010``), and the stage stopped with that error after 20 % of the iteration. Every one
  of them starts at an SRAM pin edge (x 138.81, 804.05, 1221.6, 1460.73, 2125.97 and 2542.08 um
  on R11's floorplan) or at a port (x 0.48 or y 0.42 um); the database holds them as a path
  with an extended first point followed by a new path (read with ``odb.dbWireDecoder`` on
  ``prdata[9]``), which the router reads as one diagonal segment. The routing stage's own
  antenna rounds, in the session that routed them, never met these.
* The ECO stage now also routes again every net on an SRAM pin or a port (3,062 more nets on
  R14). R14's ECO runs with it.
