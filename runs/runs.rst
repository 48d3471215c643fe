Runs
====

Each row is one run of the project's flow on the full-size tile (eight SRAMs, ``LANES`` = 32 unless stated), at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, with 5 % derates and the locked uncertainties. Slack before the clock tree is taken with ideal clocks, so hold figures there are not meaningful yet. The records below explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - P1
     - 750730a
     - detailed placement
     - 123,786
     - -0.406
     - -0.406
     - -0.090
     - 21,674 (trial global route, earlier netlist)
     - not run
     - 2,610,571
   * - P2
     - 7aef476
     - detailed placement
     - 91,276
     - -0.040
     - -0.040
     - -0.137
     - not run
     - not run
     - 2,320,000 (synthesis), 2,700,794 placed
   * - P3
     - 15eb732
     - detailed placement
     - 90,738
     - +0.016
     - 0.000
     - -0.143
     - not run
     - not run
     - 2,313,556 (synthesis), 2,682,641 placed
   * - C1
     - 7aef476
     - clock tree, global route
     - 91,276
     - -0.691 (after tree)
     - -6.632
     - -0.007 (after tree)
     - 0
     - not run
     - 2,197,433 cells and 745,444 macros
   * - P4
     - 15eb732
     - detailed placement, 132.3 um channels
     - 90,738
     - +0.012
     - 0.000
     - -0.189
     - not run
     - not run
     - 2,674,144 placed

   * - R1
     - 15eb732
     - GDS, router stopped after iteration 1
     - 90,738
     - -2.968 (flow extraction)
     - -541.125
     - -0.128 (fast)
     - 0
     - 68,726 router violations
     - 2,916,965 (cells and macros, 67 % of the core)
   * - R2
     - 15eb732
     - global route, stopped (no convergence)
     - 90,738
     - -0.185 (placement); -0.002 after the tree (estimated)
     - -0.185 (placement)
     - +0.031 (after the tree); shift +0.050 fast, +0.148 slow
     - not cleared after 60 extra iterations; 9,326 to 11,111 in three-iteration probes
     - not run
     - 2,947,810 (cells and macros, after shift hold)
   * - R3
     - 15eb732
     - tree stage, stopped (legalization failed)
     - 90,738
     - -1.536 (placement, bank regions)
     - -1,349.2 (placement)
     - not reached
     - 18,369 in a three-iteration probe of the placement
     - not run
     - 2,676,644 placed
   * - R4
     - 15eb732
     - detailed placement, banks upright in a row (trial)
     - 90,738
     - -0.255
     - -0.668
     - not reached
     - 29,833 in a three-iteration probe of the placement
     - not run
     - 2,716,182 placed
   * - R5
     - 15eb732
     - detailed placement, upright pairs back to back (trial)
     - 90,738
     - -0.927
     - -80.591
     - not reached
     - 42,342 in a three-iteration probe of the placement
     - not run
     - see record
   * - R6
     - 15eb732
     - three-iteration probe, upright groups with a spine, channels 201.6, 280 and 340 um
     - 90,738
     - +0.056, +0.011, +0.014 (placement)
     - 0.000
     - not reached
     - 23,885, 19,781 and 16,465 in three-iteration probes
     - not run
     - 2,697,125 to 2,716,080 placed
   * - R7
     - 15eb732
     - R7a: global route, not converged (1,316 left after 30 iterations at reserves 0.3, 0.25, 0.1, 0.1); R7b stopped in placement repair; R7c three-iteration probe
     - 90,738
     - R7a -0.750 (placement), -0.505 (after the tree, estimated); R7c +0.003 (placement)
     - R7a -438.7 (placement), -17.2 (after the tree)
     - R7a +0.045 (after the tree); shift +0.048 fast, +0.169 slow
     - R7a 1,608 and R7c 17,608 in three-iteration probes; R7a 1,316 after full global routing
     - not run
     - R7a 2,963,897 (cells and macros, after shift hold)
   * - R8
     - 15eb732
     - three-iteration probe, R7a with a buffer at each channel mouth (trial)
     - 90,738
     - -1.563 (placement)
     - -1,908.8 (placement)
     - not reached
     - 2,948 in a three-iteration probe
     - not run
     - see record
   * - R9
     - 15eb732
     - global placement, exclusive regions (trial), stopped
     - 90,738
     - not reached
     - not reached
     - not reached
     - not run (placement identical to R7a by zone)
     - not run
     - see record
   * - R10
     - 15eb732
     - three-iteration probe, R7a with a buffer per channel at the centre of its loads
     - 90,738
     - -0.814 (placement)
     - -416.9 (placement)
     - not reached
     - 1,174 in a three-iteration probe
     - not run
     - see record
   * - R11a-c
     - 15eb732
     - three-iteration probes on R10's placement: bank supply vias with one row of cuts, the Metal4 band as block obstructions
     - 90,738
     - not reached
     - not reached
     - not reached
     - 635, 147, 133 in three-iteration probes
     - not run
     - see record
   * - R11
     - 15eb732
     - tree and scan-shift hold (``build/c11``); global route at 0.45 on Metal2 stopped after 100 minutes
     - 90,738
     - -0.582 (tree)
     - -68.8 (tree)
     - +0.041 func, +0.050 shift (fast)
     - 203 in a probe after placement, 1,423 after the tree
     - not run
     - 2,942,899
   * - R11b
     - 15eb732
     - global route with repair at 0.3 on Metal2 (``build/c11b``, stopped in its antenna repair; repeated without it in ``build/c11c``), detailed routing stopped in iteration 1
     - 90,738
     - -0.761 (global route)
     - -37.1 (global route)
     - -0.175 func (global route)
     - 0
     - 78,414 router violations after iteration 0
     - see record
   * - R12
     - 15eb732
     - tree and scan-shift hold, R11 with timing-driven global placement (``build/c12``), stopped
     - 90,738
     - -0.762 (tree)
     - -80.8 (tree)
     - +0.044 func, +0.050 shift (fast)
     - not reached
     - not run
     - 2,978,091
   * - R11d
     - 15eb732
     - detailed routing of R11b's global route (``build/c11c``, flow commit 076c4ae), three antenna rounds, then the ECO stage
     - 90,738
     - see record
     - see record
     - see record
     - 0
     - 0 router violations after 14 iterations; 0 antenna nets after three rounds (1,621, 40 and 3 diodes)
     - 2,991,407 (routed)
   * - R13
     - 15eb732
     - bank pin edges on the Metal2 tracks (``build/c13``, flow commit ac22dec), global route, detailed routing to no violation; its antenna rounds ended with the session
     - 90,738
     - -0.228 (global route)
     - -4.6 (global route)
     - +0.048 func (global route), +0.048 shift (fast, before global route)
     - 0
     - 0 router violations after 12 iterations (76,878 after iteration 0)
     - 2,975,538
   * - R14
     - 15eb732
     - R13's placement with an SRAM clock arm per pair (``build/c14``, flow commit cc3be6e), global route; detailed route at flow commit 88e57fa; the ECO stage stopped at flow commits fbfa533, 117fe30 and 5d65c80; final and sign-off without it (``build/c14e``)
     - 90,738
     - -0.118 (global route), -1.658 (routed, extracted)
     - -1.6 (global route), -446 (routed, extracted)
     - +0.046 func (global route), -0.003 func (routed, extracted, fast)
     - 0
     - 0 router violations after 17 iterations (77,598 after iteration 0); 0 antenna nets after three rounds (1,275, 39 and 1 nets)
     - 2,983,452 (routed)
   * - R15
     - 15eb732
     - per-corner RC estimates and a buffer per far group of loads on wide tree nets (``build/c15``, flow commit fbfa533), through global route; the split was taken out
     - 90,738
     - -2.802 (global route)
     - -31.8 (global route)
     - +0.048 func (global route)
     - 0
     - not run
     - 3,070,014
   * - R16
     - 15eb732
     - R15's placement, tree without the split (``build/c16``, flow commit 2652437), through global route
     - 90,738
     - -0.704 (global route)
     - -13.6 (global route)
     - +0.048 func (global route)
     - 0
     - not run
     - 3,000,052
   * - R17
     - 15eb732
     - R16's placement and tree, the global route stage in two sessions that removes the 101 rebuffer chain cells and repairs again without new buffers (``build/c17``, flow commit 5d65c80), through global route
     - 90,738
     - -0.399 (global route)
     - -3.6 (global route)
     - +0.050 func (global route)
     - 0
     - not run
     - 3,000,858
   * - R18
     - 15eb732
     - R16's placement, scan chains stitched with a buffer on every ``scan_in`` port, then tree and global route on the flow of R17 (``build/c18``, flow commit 056fece, four threads), through global route; the second session removed 112 rebuffer chain cells
     - 90,738
     - -0.339 (global route)
     - -0.9 (global route)
     - +0.050 func (global route)
     - 0
     - not run
     - 3,000,918
   * - R19
     - 15eb732
     - Every stage from a clean checkout at flow commit 92b3142 (``build/c19``, eight threads, 11 for the router), after the machine that held R14 and R18 was replaced; through global route in 75 minutes, with R18's figures to the last digit; detailed route started, not finished in its session
     - 90,738
     - -0.339 (global route)
     - -0.9 (global route)
     - +0.050 func (global route)
     - 0
     - not finished
     - 3,000,918
   * - R20
     - 15eb732
     - Every stage from a clean checkout at flow commit 48318ee (``build/c20``, eight threads, 11 for the router) on a replaced machine; detailed route and three antenna rounds to zero; made final without the ECO stage (``FINAL_INPUT=5_route``, commit 9baed81) and judged by ``signoff run --release``
     - 90,738
     - -1.811 (routed, extracted)
     - -102.8 (routed, extracted)
     - -0.052 func, fast corner (routed, extracted)
     - 0
     - 0 (router)
     - 3,009,382
   * - R21
     - 15eb732
     - R20's databases to scan-shift hold, then global route onwards with a 20 % slew and capacitance margin in the global-route stage's electrical repair (flow commit d505b02, ``build/c21``, eight threads, 11 for the router); detailed route and three antenna rounds to zero; made final without the ECO stage (commit de96f16)
     - 90,738
     - -0.990 (routed, extracted); -0.091 at global route
     - -60.4 (routed, extracted)
     - -0.048 func, fast corner (routed, extracted)
     - 0
     - 0 (router)
     - 3,015,872
   * - R22
     - 15eb732
     - R21's routed database through the rewritten ECO stage (flow commit f0761ed, ``build/c22``, 11 threads), made final and judged by ``signoff run`` (commit 6cca915, six cores)
     - 90,738
     - -0.844 after the ECO (flow's extraction); -0.600 at sign-off
     - -78.2 after the ECO (flow's extraction); -41.9 at sign-off
     - +0.017 func, fast corner (after the ECO); shift -0.053 at sign-off
     - 12 (incremental route)
     - 0 (router)
     - 3,024,100
   * - R23
     - 15eb732
     - R21's routed database through the ECO stage in two passes (flow commit 5b9cad3, ``build/c23``, 11 threads), made final
     - 90,738
     - -0.645 after the ECO; -0.373 at sign-off
     - -47.6 after the ECO; -16.9 at sign-off
     - +0.017 func; shift -0.051 at sign-off
     - 0 (incremental route)
     - 0 (router); sign-off DRC clean
     - 3,024,095
   * - R24
     - 15eb732
     - R21's routed database through the ECO stage with no layer reserves in its incremental route, a scan-shift hold session and a 10 % electrical margin (flow commit e48b49a, ``build/c24``, 11 threads), made final
     - 90,738
     - -0.013 after the ECO; +0.053 at sign-off
     - -0.023 after the ECO; 0 at sign-off
     - +0.018 func (after the ECO); +0.029 func and shift at sign-off
     - 0 (incremental route)
     - 0 (router)
     - 3,025,147
   * - R25
     - f2f87fa
     - global route, stopped in its hold repair (flow commit 7e17fe9, ``build/c25``, clean checkout)
     - 90,490
     - -0.497 after setup repair at global route
     - -2.6 (endpoint TNS, global route)
     - -0.367 fast at global route, not repaired
     - 0
     - not run
     - 2,960,919 after the tree
   * - R26
     - f2f87fa
     - R25's stages up to scan stitching, then the tree, global route with clock nets first, detailed route, the ECO and final stages (flow commit 130ede4, ``build/c26``, eight threads, 14 for the router), judged by ``signoff run --release`` (commit d6f101f)
     - 90,490
     - -1.155 after the ECO (flow's extraction); -1.064 at sign-off; -0.653 at global route
     - -3.3 after the ECO; 1.864 in all over 8 endpoints at sign-off
     - +0.034 func and shift, fast corner, at sign-off
     - 0
     - 0 (router); sign-off DRC clean
     - 3,015,992 after detailed route
   * - R27
     - f2f87fa
     - R26's routed database, one ECO round with the detour rule, final stage (flow commit 7ade567, ``build/c27``)
     - 90,490
     - -0.247 after the ECO (flow's extraction); +0.052 in the round on the old wire
     - -1.008 after the ECO
     - +0.019 func, fast corner, after the ECO
     - not run (incremental route)
     - 0 (router)
     - not read
   * - R28
     - f2f87fa
     - R27's first round, a second ECO round, final stage (flow commit b648d98, ``build/c28``), judged by ``signoff run --release`` (commit e879eaf)
     - 90,490
     - -0.254 after the second round (flow's extraction); -0.151 at sign-off
     - -0.698 after the round; 0.164 in all over 2 endpoints at sign-off
     - +0.035 func and shift, fast corner, at sign-off
     - not run (incremental route)
     - 0 (router); sign-off DRC clean
     - not read
   * - R29
     - f2f87fa
     - R27's first round, a second ECO round without pin swaps and with driver buffers below the setup margin (flow commit a046e97, ``build/c29``), kit's Liberty; stopped in the round's detailed route
     - 90,490
     - -0.235 in the round after resizing, on the old wire
     - not read
     - +0.019 func, fast corner, in the round
     - not run (incremental route)
     - not run
     - not read
   * - R30
     - f2f87fa
     - R27's first round, a second ECO round on sign-off's Liberty (flow commit a50a720, ``build/c30``), final stage, judged by ``signoff run --release`` (commit 4408710)
     - 90,490
     - -0.064 after the second round (flow's extraction); +0.009 at sign-off
     - -0.103 after the round; 0 at sign-off
     - +0.035 func and shift, fast corner, at sign-off
     - not run (incremental route)
     - 0 (router); sign-off DRC clean
     - 3,023,853 after the final stage
   * - R31
     - f2f87fa
     - as R30, and useful skew at two captures in the second round (flow commit 4408710, ``build/c31``), judged by ``signoff run --release`` (commit 4408710): SIGNOFF PASS
     - 90,490
     - +0.064 after the second round (flow's extraction); +0.026 at sign-off
     - 0
     - +0.035 func and shift, fast corner, at sign-off
     - not run (incremental route)
     - 0 (router); sign-off DRC clean
     - 3,023,881 after the final stage
   * - R32
     - f2f87fa
     - every stage from a clean checkout: up to detailed route at flow commit 7c734fb, both ECO rounds with SRAM inputs held under their own slew limit less the margin, final stage and GDS at flow commit 668a2d3 (``build/c32``), judged by ``signoff run --release`` (commit bdd0ea1): SIGNOFF PASS
     - 90,490
     - +0.054 after the second round (flow's extraction); +0.015 at sign-off
     - 0
     - +0.006 shift, +0.019 func, fast corner, at sign-off
     - 0 (global route)
     - 0 (router); sign-off DRC clean, 590 release rules and 862 with the kit's extra rules
     - 3,021,997 after the final stage

Synthesis size by ``LANES`` (same script, ``LANES`` given to ``flow/synth.tcl`` through the environment, RTL commit 7aef476):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Area with SRAMs (um2)
     - Beams per core cycle
   * - 16
     - 66,743
     - 13,853
     - 1,893,729
     - 1.0
   * - 24
     - 79,395
     - 16,254
     - 2,106,573
     - 1.5
   * - 32
     - 91,276
     - 18,654
     - 2,320,000
     - 2.0

Records
-------

* P1: first placement of the full tile. Its worst lane path and the trial global route.
* P2: window chain and cheaper taps. The placed result that closes placement timing.
* P3: hold match off the window chain. Placement timing met with ideal clocks.
* C1: clock tree and global route, first pass. Wider channels remove the overflow, the skew schedule is built, setup after the tree is still short.
* P4: wide bank channels with the new lane. Placement timing met on the floorplan that routes.
* R1: first routed tile, GDS and the whole sign-off run. Clock nets on Metal4 and Metal5, repair after global routing, a router that does not converge on Metal2 and Metal3, and the first verdict.
* R2 to R5: routability of the bank columns, stopped at global route. The lowest banks face south, scan-shift hold is repaired, bank regions and an upright row of banks are tried; global routing does not converge, because nets between the channels and the south area cross the SRAM columns, and the row makes east-west nets cross the banks instead.
* R6 to R10: upright SRAM groups. Channel width alone leaves the channels full of unrelated logic (R6); regions for the bank logic in channels as wide as the core allows bring the probe overflow to 1,608 (R7).
* R11: Metal5 capacity over the banks. The bank supply vias and a Metal4 band in the SRAM's view left global routing no Metal5 across the banks. R11d: the first detailed route on this floorplan to end with no violation.
* R13 and R14: bank pin edges on the Metal2 tracks, and an arm of the SRAM clock branch for each pair.
* R14 routed and signed off before the ECO, the ECO stage, R15 and R16: R14's sign-off (23 checks pass, DRC main rules and LVS clean), an ECO whose reroute did not converge, why routed clock latency exceeded the estimates, estimates at the corners' RC, and a wide-net split that failed.
* The ECO stage's reroute on R14, and R17's global route without rebuffer chains: the ECO's first detailed-route iteration floods (1.9 million violations) with the fill in place and with the saved guides put back; a fresh read and a reroute of the SRAM and port nets alone leave the router clean or nearly so; an incremental route with nothing changed rewrites 36,485 nets' guides; extracting the routed database in the router's session is what breaks it; the rebuffer chains are removed in a second session of the global route stage.
* The ECO stage through on R14, driver buffers, and R18's global route (with R19): the ECO's reroute converges once the routed database is extracted in a session of its own, the antenna rounds converge once the congestion marks come off the guides, and the ECO's own extraction then reads -13.318 ns, whose cause was not found before the database was lost; a buffer after each weak driver; R18 and R19 at -0.339 ns after global route.
* R20: the current flow routed from a clean checkout, and its sign-off without the ECO stage: detailed route and antenna rounds to zero, routed setup -1.811 ns through weak gates on long nets, the global-route estimate against extraction (E22: long nets extract 16 % over their estimate at the median), and antenna repair on a fresh read of the guides stopping in the router (E20); then the ECO stage on R20, measured in a session of its own: setup -1.811 ns to -3.972 ns, because its electrical repair judges the nets it makes without wire (E23, E24) and its incremental global route sends changed nets on long detours (E25).
* R21: a slew and capacitance margin in the global-route stage's electrical repair: global route ends at -0.091 ns (R20: -0.339 ns), routed setup -0.990 ns (R20: -1.811 ns), the worst path again a weak gate of the lane window select on a long net.
* R22 and R23: the ECO stage rewritten. Slew and capacitance by driver instead of repair_design, each buffered net's extracted wire put behind its buffer (E26: OpenSTA leaves it on the driver's side), unchanged cells locked, and no rule to reroute SRAM and port nets; R22 reaches -0.600 ns at sign-off (R21 -0.916 ns), but its rerouted nets detour around their own old wires, which the incremental global route counts as obstacles (E28, E29); R23 runs the stage in two passes so that those wires are gone before the route starts. The function mode's hold exceptions hide shift-mode hold misses from the ECO (E31), and reading the shift SDC first leaves its port delays behind (E32).
* R24: the ECO stage's incremental route without the routing stage's reserves, which it had taken on top of the routed wires (E33: the rerouted nets came to 1.78 times their half-perimeter with them and 1.10 without), scan-shift hold from a session with the shift constraints alone, and a 10 % slew and SRAM-output capacitance margin; setup +0.053 ns and hold +0.029 ns at sign-off, no electrical pin over (record R24).
* R25: the mended RTL from a clean checkout. Clock-tree nets between bank channels cross the SRAM columns on Metal5 with their vertical runs in the channels and route at 1.75 times their bounding box or more (E35, E36), which the tree and its hold repair do not see until global route; hold reads -0.297 ns there and the stage's hold repair, which reroutes after every delay cell, did not converge (record R25); routed alone, or first with their tracks reserved, the same clock nets come within 5 to 60 % of their bounding box and hold reads +0.025 ns before repair (E37 to E39).
* R26: clock nets routed first in global route; hold before repair +0.026 ns, 57 hold buffers, global route -0.653 ns; detailed route and antenna rounds in 1 h 57 min. The ECO stage's reroute lengthened nets between bank 4's channel and the lanes (0.499 pF on a 401 um span), so sign-off fails setup by 1.064 ns on 8 endpoints, slew on that net, slew at the typical and fast corners on an SRAM mask input driven by a tie cell, and one clock pin's slew; the ``clk_smp`` offset meets its plan at both corners (0.217 and 0.071 ns, record R26).
* R27 and R28: the ECO stage gives nets that its incremental route detours their old guides back, joined to moved pins (114 nets on R27), moves the tie cell to bank 5's ``A_BM[32]``, buffers the three registers on inner clock-tree nets and keeps a capacitance margin on cell outputs; R28 adds a second round on the first one's extracted wire. Sign-off on R28: electrical and clocks pass, setup -0.151 ns on 2 endpoints (R26: -1.064 ns on 8); the round's pin swaps were judged without the swapped pins' wire (record R28).
* R29 to R31: the ECO stage's second round without pin swaps, with driver buffers on every path below the setup margin, on sign-off's Liberty (the platform's cell views; the kit's read R28's paths up to 0.17 ns worse, E51) and with useful skew at captures that resizing leaves short. R30 passed every release check but the record (setup +0.009 ns); R31 ended SIGNOFF PASS with setup +0.026 ns and hold +0.035 ns (record R29 to R31).
* R32: every stage from a clean checkout, both ECO rounds with the current rules. The ECO stage now holds each SRAM input to its own Liberty slew limit less the 10 % margin; before, OpenSTA judged those pins at the library's figure (0.5952 ns at the slow corner) under a design-wide margin that did not reach them, and ``make signoff`` on a clean checkout of 7c734fb, on two other machines, read bank 7's ``A_DIN[56]`` at 0.5971 ns. On R32 the worst SRAM input slew at sign-off is 0.4836 ns at the slow corner; setup +0.015 ns, hold +0.006 ns (record R32).
