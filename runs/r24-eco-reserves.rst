R24: the ECO stage without the routing stage's reserves
=======================================================

R24 takes R21's databases up to the routed one again (copied from ``build/c23`` into
``build/c24`` with their stamps' build paths rewritten; RTL 15eb732) and runs the ECO stage of
flow commit 4c5cad5 on it, then the final and GDS stages
(``make BUILD=build/c24/mbf_tile NUM_THREADS=8 ROUTE_THREADS=11 eco``, then
``FINAL_INPUT=5_1_eco gds``, from a checkout of that commit). Three changes to the stage, each
from a reading of R23.

Why R23's rerouted nets came out long (E33)
-------------------------------------------

R23's ECO destroyed the wires of the nets it was going to change before its incremental global
route started (record R22 and R23), yet 113 nets still grew by over 20 fF, e.g. the buffered
``u_memory.g_bank[5].u_bank.read_pair[14]`` from 0.138 to 0.395 pF. Reading that net in R23's
routed database and in its ECO database (OpenROAD, a session of its own, nothing written): its
pins did not move (half-perimeter 670.6 and 668.8 um), but its guides went from 21 boxes to 136,
and its wire from 240 to 738 path entries. The other grown nets read alike.

The incremental route counts every routed wire as an obstacle (E29), and it applied the routing
stage's layer adjustments (``ROUTE_LAYER_ADJUSTMENT``: Metal2 0.3, Metal3 0.35, Metal4 and
Metal5 0.1) on top, so the reserve for detailed routing was taken twice. Diagnostic E33 tests
that: on R21's routed database (``build/c24``, two threads, nothing written), a buf_4 at the
driver of 200 of the nets that R23's ECO had rerouted (those with six pins or fewer, in the
order of R23's plan), their wires destroyed before the start, then the incremental route with
ten congestion iterations:

.. code-block:: text

                              routing stage's reserves     no reserves
   resources (all layers)     1,815,270                    2,361,928
   overflow                   3                            3
   wire of the 200 nets       116,942 um                   71,863 um
   against their HPWL         1.78 times (65,528 um)       1.10 times

The ECO's incremental route now takes its own adjustments, ``ECO_LAYER_ADJUSTMENT``, none on
each layer (flow/settings.mk).

Scan-shift hold in a session of its own
---------------------------------------

The function mode's hold exceptions hide shift-mode hold misses from the ECO session (E31), and
reading the shift constraints first fails (E32). ``flow/eco_shift_hold.tcl`` now reads the
shift constraints alone on the routed database and the stage's extraction, lists every
register input under the hold margin (0.02 ns), puts the shortest of the kit's three delay
gates in front of each that brings it to the margin at both corners, and writes the list
(``eco_shift_hold.tsv``). On R21's routed database it listed 184 inputs (worst
``u_commit.capture_focus[153]_reg/D`` at -0.057 ns, fast corner) and every one reached the
margin with ``sg13g2_dlygate4sd1_1`` (shift hold after: +0.020 ns fast, +0.104 ns slow; shift
setup +9.963 ns). Both ECO passes then insert a listed cell only where their own session finds
no hold path to the input, that is where the function mode's exceptions hide it; the other
inputs are in reach of the session's own hold repair.

Electrical margin
-----------------

On R23, four drivers whose nets the ECO had not rerouted (0.120 to 0.163 pF) were under the slew
limit of 2.507 ns before the stage and 2.53 to 2.60 ns at sign-off, and the SRAM output
``u_memory.g_bank[0].u_bank.u_ram.u_macro/A_DOUT[12]``, with 62.0 fF of wire in the flow's
extraction before and after the stage, read 65.15 fF at sign-off against 64. The stage's
electrical repair now works to 10 % under the limits (``ECO_ELECTRICAL_MARGIN``): a design slew
limit of 2.257 ns, which OpenSTA takes where it is lower than a pin's own (E33: 77 pins over on
R21's routed database at the library limit, 166 at 2.257 ns), and 57.6 fF at the SRAM outputs,
read from their nets, since a ``set_max_capacitance`` on those pins did not change OpenSTA's
count (8 pins over either way).

Two starts stopped in the plan pass
-----------------------------------

The first start (flow commit 4c5cad5) found none of the SRAM outputs over the lowered limit:
OpenSTA gives a net's capacitance in farads, and the comparison took it as pF (fixed in f25c8ac;
22 outputs over on R21's routed database). The second start (f25c8ac) buffered 62 drivers in its
first electrical pass and still found 14 SRAM outputs over the limit in its second: the repair
kept one violating pin per instance, so each SRAM got one buffer however many of its outputs
were over (fixed in e48b49a, drivers keyed by pin). Both starts were stopped in the plan pass,
before anything was written; R24 is the third start, at e48b49a.

The run
-------

The third start ran from 13:28 to 14:48 (11 threads; the shift-hold session 4 minutes, the plan
pass 13), the final stage and GDS to 14:55. Against R23, from the same routed database:

.. code-block:: text

                                  R23                       R24
   shift-hold session             (none)                    184 inputs listed, 12 hidden ones given a delay gate
   electrical repair, first pass  (no margin)               192 pins, 97 drivers: 21 resized, 76 buffered
   electrical repair, second pass                           3 pins, 1 driver buffered; no SRAM output over 57.6 fF
   before the route (plan pass)   setup +0.051 ns           setup +0.051 ns, hold +0.020 ns
   planned nets / changed nets    657 / 1,099               716 / 1,205
   incremental route resources    1,828,426                 2,383,218
   incremental route overflow     0                         0
   detailed route iterations      8,744 ... 0 (7)           7,844 1,201 1,163 41 4 4 0
   antenna rounds                 11 nets, then 0           11 nets (210 17 7 0), then 0
   nets grown by over 20 fF       113                       54
   grown to over twice, > 10 fF   11                        2
   growth over all common nets    9.4 pF                    1.5 pF
   area                           3,024,095 um2             3,025,147 um2
   after the ECO (flow's extraction)
     setup, slow corner           -0.645 ns, TNS -47.6      -0.013 ns, TNS -0.023
     hold, fast corner            +0.017 ns                 +0.018 ns

Sign-off, ``signoff run --only slack,electrical --record`` on ``build/c24`` at commit e48b49a
(six minutes): both groups pass every item but the pending rows that R24 no longer needs. Setup
+0.053 ns at the slow corner (R23 -0.373), hold +0.029 ns (function and shift mode, fast
corner; R23 shift -0.051), no slew, capacitance or fanout pin over at any corner (R23: 14 and 3
at the slow corner). The run wrote its slack figures to ``runs/signoff.csv``; those rows, the
setup, shift-hold and electrical rows of the pending list went (commit 6767769).

The project's checks (``make -k project-checks BUILD=build/c24/mbf_tile NUM_THREADS=4`` at
e48b49a): scan shift through all 8 chains, the floorplan check and the supply feed points pass;
the clock targets pass at the fast corner and miss one at the slow corner, the latest clk_core
sink at 2.782 ns against 2.7 (R23 2.783). The ECO does not touch the clock tree.

Release sign-off
----------------

``signoff run signoff/mbf_tile.toml --release`` on ``build/c24`` from a checkout of commit 6767769
(alone, 11 threads, 47 minutes) ended SIGNOFF PASS with 30 checks passed
(``runs/r24-signoff.txt``). DRC ran the release mode's 590 rules. The whole run without ``--release`` from the same
checkout, started at 16:37, had passed every check but DRC 69 minutes later (LVS, IR, slack,
electrical, clocks, gate-level simulation among them); its DRC with the kit's extra rules was
still running when the session ended, so it has no verdict. On R23 those rules passed.

Weak points that remain
-----------------------

* The shift-hold list is taken on the routed database before the ECO's own changes. An input
  hidden in the ECO session whose path the function-mode repair later changes is not looked at
  again. Sign-off found no shift-mode hold miss on R24, but the stage does not check it.
* After the shift constraints are read on top of the function mode's, the ECO session reads
  setup -12.920 ns (``scan_in`` with the function mode's port delays, E32). Nothing is repaired on
  setup after that point, so the figure in the log is an artefact of the mixed constraints.
* Margins at sign-off are small in places: setup +0.053 ns, a net at 300 fF against its 300 fF
  limit, an SRAM data input at 0.576 ns against 0.595 ns of slew (slow corner).
