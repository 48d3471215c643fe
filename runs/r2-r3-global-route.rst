R2 to R5: routability of the bank columns, stopped at global route
==================================================================

Run R1 routed with global-route reserves of 0.05 on every layer: global routing ended without
overflow, but detailed routing kept 68,726 violations, most of them Metal2 spacing and shorts.
R2 and R3 test the fixes that R1's reports called for. Neither reached detailed routing: global
routing did not converge, and the cause is in placement, not in the reserves. Both runs use RTL
15eb732 in build folders of their own (``BUILD=build/r2/mbf_tile`` and ``build/r3/mbf_tile``) at six
and four threads.

Where R1's router failed
------------------------

R1's last violation report (``reports/route_drc_0.rpt``, 20,007 markers, 9,549 Metal2 spacing and
8,749 Metal2 shorts) spread over the whole core at 30 to 400 markers per 200 x 200 um tile, with
the densest tiles in the spine beside the west column's lowest bank (952 and 898 markers at
x 800 to 1000 um, y 800 to 1200 um), beside the east column (779 and 552 at x 1600 to 1800 um) and
at the top of the spine (523 and 596). So two causes add up: Metal2 filled to the last track
everywhere, and detours round the ends of the SRAM columns.

R2: lowest banks turned south, shift hold, reserves (flow commits 4558a8a and 869700e)
----------------------------------------------------------------------------------------

* Floorplan: banks 2 and 6 are now R0, pins facing the open logic area south of each column
  (``flow/floorplan.tcl``; ``scripts/check_floorplan.py`` and its tests follow). Placement put all
  852 of bank 2's flops and all 852 of bank 6's on that side (R1: 811 of bank 2's below it and
  41 in the channel). Banks 3 and 7 still face a channel, and 349 and 447 of their flops landed
  south of the bank below them (R1: 302 and 320).
* Placement: WNS -0.185 ns on one endpoint after ``place_detail`` (P4: +0.012 ns).
* Clock tree (``3_cts.odb``, estimated parasitics): ``clk_core`` register mean 2.103 ns slow and
  0.951 ns fast; SRAM lead 0.822 and 0.355 ns against plans of 0.9 and 0.43; ``clk_smp`` mean
  0.129 ns (slow) after the transfer registers; after repair setup -0.002 ns and hold +0.031 ns.
* New stage ``3_1_shift_hold`` (``flow/shift_hold.tcl``) repairs hold with the scan-shift
  constraints: shift hold went from -0.662 ns (slow) and -0.363 ns (fast) to +0.148 and +0.050 ns,
  with 1,413 hold buffers (cell area 2,924,736 to 2,947,810 um2 with the SRAMs).
* The tree stage now renames nets that share a buffer's name before it writes its database.

Global route with reserves of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5, the figures that the
sign-off tool's notes give for a flat IHP block at size, had not cleared its overflow after 30
extra iterations, dropped the clock nets' non-default rules (GRT-0273) and started 30 more, which
did not clear it either; the stage was stopped after about 55 minutes. With 0.45, 0.35, 0.1 and
0.1 the router again restarted after 30 iterations and was stopped after about 30 minutes.

The overflow was read from probes that stop after three extra iterations, on the same databases,
and summed by ``scripts/overflow_map.py`` (a gcell counts as over an SRAM when its centre lies on
one; such gcells have no vertical capacity, since the SRAM blocks Metal1 to Metal4 and Metal5 runs
east-west):

.. list-table::
   :header-rows: 1

   * - Database, reserves on Metal2 to Metal5
     - Overflow (gcell units)
     - Over an SRAM
     - Owners of the nets there, most first
   * - R1 tree, 0.65/0.5/0.15/0.15
     - 8,641 (Metal4 6,585, Metal2 1,971)
     - 7,902
     - generated logic names, beam 0, banks 0, 3, 6 and 2, clock nets
   * - R2 shift hold, 0.65/0.5/0.15/0.15
     - 11,111
     - 10,080
     - generated logic names, beam 1, banks 3, 1 and 7, beam 2
   * - R2 shift hold, 0.45/0.35/0.1/0.1
     - 10,038 (Metal4 5,616, Metal2 4,363)
     - 9,055
     - generated logic names, beam 1, banks 3, 7 and 1, beam 2
   * - R2 placement, 0.45/0.35/0.1/0.1
     - 9,326
     - 8,597
     - generated logic names, beam 1, banks 3 and 7, bank 1, beams 2 and 3

``make gr-probe`` now makes such a probe from committed files (``flow/gr_probe.tcl`` with the
reserves of ``flow/settings.mk``, then ``scripts/overflow_map.py``). Its output for R2's shift-hold
database, the last row but one above:

::

    5325 congested gcells, overflow 10038: over a macro 9055, elsewhere 983; {'Horizontal': 52, 'Vertical': 9986}
    nets in congested gcells over a macro, by owner: logic 4608, beam 1 921, bank 3 799, bank 7 592, bank 1 388, beam 2 343, ...

``r2-overflow.png`` is its map (grey: SRAMs; orange to magenta: overflow of one to four tracks per
gcell, north up): vertical stripes of overflow over the lowest banks and over banks 0 and 3 of
each column, and none in the spine or the south area.

Nearly all overflow sits over the SRAMs, on nets that join logic north and south of a bank:
bank logic placed south of the bank below its channel, lane logic placed in or beside the
channels, and the write path from the sample capture in the south to each bank's write buffer.
The placer measures such a net straight through the SRAM; the router has to take it round the
column's spine end, where the detours of every bank meet. With reserves of 0.05 (R1) there was
room for the detours, but not for the router. The reserves therefore do not decide convergence;
where the logic sits does.

R3: bank regions in global placement (flow commit 869700e, ``BANK_REGIONS`` = 1)
----------------------------------------------------------------------------------

``flow/bank_regions.tcl`` puts the logic of each channel-facing bank (its registers and every cell
whose whole fan-out ends in it or whose whole fan-in starts there: 6,939 cells for banks 0 and 1,
3,297 for bank 3) in a region made of its channel and a spine strip at the channel's mouth, for
global placement only.

* Timing-driven global placement stops with ``[CRITICAL RSZ-2008] buffering pin _134480_/Y: wire
  step options empty`` once the regions exist, so R3 places by wire length and routability alone.
* At 0.6 of each region filled, legalization after the first electrical repair (10,022 buffers)
  left 37 cells unplaced; at 0.5 (spine strips of 520 um for each pair) it passed with a largest
  move of 119.5 um. No flop of banks 3 and 7 lies south of the bank below (R2: 349 and 447).
* Setup after placement: -1.536 ns, TNS -1,349 ns, on lane, request-pass and accumulator paths
  and on the reset's maximum delay to the bank flops in the channels (R2: -0.185 ns on one
  endpoint). A later timing-driven pass from R3's placement (``-skip_initial_place``) gave
  -0.476 ns but moved 170 of bank 3's flops south again.
* The tree stage stopped: after timing repair (setup -2.434 ns before it), legalization could not
  place four of bank 0's flops (DPL-0036) in the full channel.
* A global-route probe on R3's placement (reserves 0.45/0.35/0.1/0.1, three extra iterations)
  overflowed more than R2's: 18,369, of it 16,729 over the SRAMs by ``scripts/overflow_map.py``
  (17,054 by a count of capacity-0 gcells over the columns), now on the nets of banks 5, 3, 4 and
  7 and of ``u_transfer`` (``make gr-probe`` on R3's placement; map in ``r3-overflow.png``). With each bank's registers in its channel, the write path from
  the sample capture in the south still has to reach every channel.

``BANK_REGIONS`` is left at 0.

Reserves lowered beside the column ends (probe)
-----------------------------------------------

A probe on R2's shift-hold database kept the reserves of 0.45/0.35/0.1/0.1 but lowered every
layer to 0.05 in two strips of the spine beside the column ends (x 805 to 1010 um and 1668 to
1873 um, y 880 um to the core top), where the detours run. It had not cleared its overflow after
30 extra iterations and restarted; it was stopped. More room beside the columns alone does not
make the router take the detours.

R4: banks upright in one row (``SRAM_LAYOUT`` = row, trial)
-----------------------------------------------------------

The banks stand upright (R90 and R270) against the north edge in four facing pairs, each pair's
channel of 132 um opening to the south, pairs at both core edges and 388 um apart. The SRAM grid
meets the banks' Metal4 supply pins from the TopMetal1 straps (``PSM-0040``: all shapes on VDD and
VSS connected). Setup after ``place_detail`` is -0.255 ns (TNS -0.668 ns; R2 -0.185 ns). The
global-route probe (``make gr-probe`` on ``2_place.odb``, reserves 0.45/0.35/0.1/0.1) is worse than
the columns:

::

    10016 congested gcells, overflow 29833: over a macro 27841, elsewhere 1992; {'Horizontal': 28411, 'Vertical': 1422}
    Metal3 18,802 and Metal5 9,608 of it

The map (``r4-overflow.png``) shows why: the logic between the pairs is now cut off east and west,
and its traffic crosses the upright banks on Metal5 alone, while the north-south nets run freely.
The row layout in this form is not used.

R5: the upright pairs back to back (``SRAM_PAIR_GAP`` = 9.6, trial)
-------------------------------------------------------------------

The same row with the four pairs 9.6 um apart, centred on the north edge (x 587 to 2095 um), so
that no logic lies between them. A gap of 11.34 um first left rows of 1.26 um between the pairs'
halos, which the power grid could not connect (``[ERROR PDN-0179] Unable to repair all
channels``); 9.6 um, under twice the halo, leaves none. Setup after ``place_detail`` is -0.927 ns
(TNS -80.6 ns), and the probe is worse again:

::

    13813 congested gcells, overflow 42342: over a macro 36432, elsewhere 5910; {'Horizontal': 33019, 'Vertical': 9323}

The logic west and east of the block of banks now joins across 1,508 um of SRAM, on Metal5 alone
(``r5-overflow.png``). ``SRAM_LAYOUT`` stays ``columns``.

Conclusions
-----------

* The bank columns need vertical room that they do not have: each channel opens only on the
  spine, and every net between the south area and a channel runs round a column end. A fix has
  to shorten those nets or give them a path: keep the lanes and the capture out of the channels,
  place each bank's write path at its channel's mouth, or leave a routing gap through each
  column (for example between the two banks of the gap, which now carries no rows).
* Global-route reserves are judged after that fix. R1's router map says Metal2 needs reserve
  anyway.
* Scan-shift hold is repaired by the new stage (before routing, estimated parasitics).
* Turning the banks upright moves the problem from north-south to east-west traffic (R4, R5).
