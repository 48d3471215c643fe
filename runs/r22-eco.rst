R22 and R23: the ECO stage rewritten, on R21's routed database
==============================================================

R22 takes R21's databases up to the routed one (``build/c21``, flow commit d505b02, RTL 15eb732),
copied into ``build/c22`` with their stamps' build paths rewritten, and runs the rewritten ECO
stage (flow commit f0761ed) and the final and GDS stages after it
(``make BUILD=build/c22/mbf_tile NUM_THREADS=8 ROUTE_THREADS=11 eco``, then ``FINAL_INPUT=5_1_eco gds``).

Why the ECO stage was rewritten
-------------------------------

On R20 the ECO stage made setup worse (-1.811 ns to -3.972 ns, record R20, section The ECO stage
on R20): its ``repair_design`` on extracted parasitics split routed nets with buffers that it
judged without wire, and its unlocked legalization and the rule of rerouting every SRAM and port
net sent 9,460 nets to the router. Probe E26 on R21's routed database (a session of its own,
four threads, nothing written) found a third cause, in both buffering steps:

* after ``insert_buffer -net`` the routed net keeps its name and its loads behind the new buffer,
  but OpenSTA keeps the net's extracted parasitics on the driver's side. The nand3_1 ``_093060_``
  still saw 0.199 pF through the new short net, and the long net, now driven by a buf_8, carried
  0.003 pF of pins and no wire. Every buffer after a weak driver was therefore judged backwards,
  on R20's ECO as well.
* ``read_spef`` of a file with only the changed nets drops what the earlier read had annotated:
  with such a file, setup read +1.587 ns against -0.990 ns, and no slew miss was left.

The stage now (``flow/eco.tcl``, ``flow/eco_electrical.tcl``, ``scripts/spef_redrive.py``):

* repairs slew and capacitance by driver: a stronger cell of the same function, or one buf_8 at
  the driver's output pin that takes over all of the net's loads (nand3_1, o21ai_1, a221oi_1 and
  the other single-drive cells have no stronger cell); ``repair_design`` is not run;
* puts a buffer after each weak driver still on a failing path, as before, then repairs by
  driver once more;
* after each buffering step writes each corner's SPEF again with every buffer as its net's
  driver and reads it back, so that the buffered nets are judged on their wire;
* repairs setup by resizing and pin swaps only (``-skip_buffering -skip_gate_cloning``), with a
  margin of 0.05 ns, and hold with a margin of 0.02 ns in both modes;
* locks every unchanged cell while it legalizes the new and resized ones;
* no longer reroutes every SRAM and port net: the router's DRT-1010 stop on them came only in
  sessions that had extracted the routed database (record of R14's ECO, E0, E1 and E8).

The repair on R22
-----------------

From ``logs/eco.log``; slack on the flow's extraction, with the buffered nets' wire moved behind
their buffers, and no wire on the new short nets:

.. code-block:: text

   routed (R21), func                     setup -0.990 ns, TNS -60.425 ns; hold fast -0.048 ns
   slew and capacitance by driver         85 pins over at the slow corner, 42 drivers:
                                          17 resized, 25 buffered
   after it                               setup -0.964 ns, TNS -54.204 ns
   driver buffers                         318 endpoints miss setup, 243 weak drivers buffered
   second pass by driver                  3 pins over, 2 drivers buffered
   after both                             setup -0.507 ns, TNS -7.766 ns
   resizing                               149 endpoints, 51 cells up, 19 pin swaps
   after it                               setup +0.051 ns, TNS 0
   hold, func                             172 endpoints, 172 hold buffers; hold fast +0.020 ns
   hold, shift                            no endpoint under the margin
   legalization                           510 cells moved, 117,809 locked; 4,252 um in all,
                                          112.9 um at most
   reroute                                1,099 nets (657 lose their wires); the incremental
                                          global route rerouted 880 and ended with 12 overflow;
                                          36,754 nets got their saved guides back

R20's ECO, for comparison: 168 repair_design buffers, 376 cells resized, 726 hold buffers,
118,571 cells legalized (15,552 um in all), 9,460 nets to route again.

Detailed route and antennas
---------------------------

.. code-block:: text

   route:           12,118  1,171  1,060  67  8  6  6  3  1  1  1  1  1  1  1  0
   antenna round 1: 12 nets over the ratio;  317  28  18  0
   antenna round 2: 0 nets

The stage took 62 minutes (06:15 to 07:18 at 11 threads, with the extraction before it and the
measurement after it), against R20's 2 h 57 min. Wire 10.86 m, design area 3,024,100 um2.

Measured after the ECO
----------------------

``flow/eco_report.tcl`` extracts the ECO's database in a session of its own
(``reports/eco_after.txt``), and the final stage's report agrees:

.. code-block:: text

   after ECO, func     setup slow -0.844 ns, TNS -78.249 ns; hold fast +0.017 ns, slow +0.105 ns

Hold is met at both corners, and setup is 0.146 ns better than R21's routed -0.990 ns, but TNS is
worse (R21 -60.4 ns) and nothing like the +0.051 ns that the repair expected. The worst path runs
from ``u_memory.u_request_pass.compare_sum[25]_reg`` (resized to sdfrbpq_2) to
``u_memory.g_bank[4].u_arbiter.g_late[1].slot_q[7]_reg``; its register now drives 0.454 pF at
1.156 ns of slew.

Diagnostic E28 (``eco_slow.spef`` before against ``eco_after_slow.spef``, the flow's extraction,
116,656 nets in both): 189 nets grew by over 20 fF and 65 to more than twice their capacitance
(by over 10 fF), 25.8 pF in all. Nearly all of the largest are the long nets behind the new
buffers, for example ``_026134_`` from 0.127 to 0.624 pF and ``read_pair[13]`` of bank 4 from
0.130 to 0.624 pF. They were rerouted on long detours.

Diagnostic E29 (R21's routed database, a session of its own): the incremental global route
started on the routed database counts 1,806,074 resources; with every signal wire destroyed
first, 3,266,992. It takes the routed wires as obstacles when it starts, and the ECO destroyed the
changed nets' wires only after that, so each was routed around its own old wire. This is also
why R20's ECO counted 1.81 M resources against the stage's 3.40 M (E25). Diagnostic E30: after
the start, neither reconnecting a pin nor moving a cell and putting it back makes the route take
a net as changed (0 nets rerouted), so the wires cannot simply be destroyed first in the same
pass.

R22's sign-off
--------------

``signoff run signoff/mbf_tile.toml -D build=build/c22/mbf_tile --out build/c22/mbf_tile/signoff/full -j 6``
at commit 6cca915 (excerpt in ``runs/r22-signoff.txt``), against R21's ``--release`` run:

.. list-table::
   :header-rows: 1

   * - Item
     - R21 (no ECO)
     - R22
   * - setup, function mode, slow corner
     - -0.916 ns, 165 endpoints
     - -0.600 ns, 133 endpoints, 41.86 ns in all
   * - hold, function mode, fast corner
     - -0.027 ns, 8 endpoints
     - met
   * - hold, scan shift, fast corner
     - -0.051 ns, 11 endpoints
     - -0.053 ns, 4 endpoints
   * - slew, slow corner
     - 80 pins
     - 21 pins (worst ``wire4214/A``, 4.145 ns)
   * - capacitance, slow corner
     - 10 pins
     - 3 pins (303.3 fF, and an SRAM ``A_DOUT`` at 65.27 fF against 64)
   * - slew, typical corner
     - 5 pins
     - 1 pin (an SRAM ``A_DIN``, 0.540 ns)

Every other check that ran passed (25, among them LVS, IR, routing, antennas, clocks, gate-level
simulation and equivalence), and the function-mode hold item failed only on its stale pending row.
A run without ``--release`` includes the kit's extra DRC rules; it was stopped in them after about
two hours to free the machine for R23's sign-off, so R22 has no DRC result and no verdict.

Shift-mode hold behind the function mode's exceptions
-----------------------------------------------------

The ECO repairs scan-shift hold after function-mode hold in the same session, with the shift SDC
read on top of the function SDC. On R22 that repair found no endpoint under its margin, while
sign-off's shift mode failed four (``u_apb.g_beam[12].g_present.focus[9]_reg`` to
``u_commit.capture_focus[153]_reg``, -0.053 ns). Diagnostic E31 (OpenSTA on R21's views, fast
corner): that endpoint's hold slack is infinite with the function SDC read before the shift SDC
and -0.057 ns with the shift SDC alone. The function SDC's ``set_false_path -hold`` from pclk to
the capture registers stays in force, and no SDC command takes it back in the session.

Reading the shift SDC first and the function SDC on top (flow commit afdb9cf) fails the other
way. The shift SDC's port delays then stay in function mode, and sign-off's ``at_mean_arrival``
wrapper refuses to unset a delay with a reference pin (E32: "scan_in[7] already has an input
delay with a reference pin, which OpenSTA can't replace or unset"); the plan pass read setup
-12.920 ns from ``scan_in``. That run was stopped in its plan pass and the change reverted
(5b9cad3). Repairing shift-mode hold in a session of its own and replaying its buffers in the ECO
session was not written, so the ECO leaves such misses.

R23: the ECO stage in two passes
--------------------------------

Flow commit fc64db9 runs the stage twice (``ECO_PASS``). The plan pass repairs and legalizes as
above, lists the routed nets that change (``eco_plan_nets.txt``) and writes nothing else. The
apply pass destroys those nets' wires, then starts the incremental route, repeats the same
repair (it reads only the SPEF and the placement) and routes what changed. R23 runs it at flow
commit 5b9cad3 on a fresh copy of R21's databases in ``build/c23``
(``make BUILD=build/c23/mbf_tile NUM_THREADS=8 ROUTE_THREADS=11 eco``, then ``gds``).

The apply pass repeated the plan exactly: 1,099 nets change, none of the routed ones outside the
plan, and the 657 planned wires were destroyed before the route started.

.. code-block:: text

                                  R22 (one pass)          R23 (two passes)
   incremental route resources    1,805,960               1,828,426
   incremental route demand       41,300                  26,336
   incremental route overflow     12                      0
   detailed route iterations      12,118 ... 0 (15)       8,744  1,101  1,077  42  10  10  0
   antenna rounds                 12 nets, then 0         11 nets (375 ... 0), then 0
   nets grown by over 20 fF       189                     113
   grown to over twice, > 10 fF   65                      11
   growth over all common nets    25.8 pF                 9.4 pF
   wire                           10.86 m                 10.79 m
   after the ECO (flow's extraction)
     setup, slow corner           -0.844 ns, TNS -78.2    -0.645 ns, TNS -47.6
     hold, fast corner            +0.017 ns               +0.017 ns

The reroute still lengthens some buffered nets (``read_pair[14]`` of bank 5 from 0.138 to
0.395 pF), and the worst path is the same as R22's: ``compare_sum[25]_reg``, resized and
rerouted, drives 0.376 pF where it drove 0.241 pF. Why those nets still detour with their own
wires gone was not read. The stage took 75 minutes (08:06 to 09:21 at 11 threads, 10 of them in the plan pass), the final stage and GDS 8 minutes more.

R23's sign-off (``runs/r23-signoff.txt``): the whole run with ``--record`` at commit 74e30ad ended SIGNOFF FAIL with 27 checks passed; setup -0.373 ns on 107 endpoints, scan-shift hold -0.051 ns on 4, 14 slew and 3 capacitance pins at the slow corner, DRC clean on 862 rules. The ``--release`` run beside it was killed by the out-of-memory killer and left no verdict.

