R6 to R10: upright SRAM groups
===============================

Runs R2 to R5 showed that the bank columns cannot route: every net between a channel and the
logic south of a column runs round the column's end. R6 and R7 try the arrangement that keeps
every pin edge open onto the logic it serves. The banks stand upright against the north edge in
facing pairs whose channels open to the south, the two pairs of each subaperture back to back,
A in the west corner and B in the east (implementation plan, section Floorplan). All runs use
RTL 15eb732 and R1's netlist, in build folders of their own at four threads, and are judged by
``make gr-probe`` (three extra iterations at the reserves 0.45, 0.35, 0.1 and 0.1).

R6: channel width alone
-----------------------

Three channel widths with a spine between the groups, timing-driven placement and no regions
(``build/g1`` to ``g3``, flow as in commit 5b2bb6c before the layout options were removed):

.. list-table::
   :header-rows: 1

   * - Channel
     - Setup after placement
     - Probe overflow
     - Over the banks
   * - 201.6 um
     - +0.056 ns
     - 23,885
     - 21,717
   * - 280 um
     - +0.011 ns
     - 19,781
     - 18,877
   * - 340 um
     - +0.014 ns
     - 16,465
     - 15,711

All three are worse than the columns (R2: 10,038). Nearly all of the overflow is horizontal, over
the inner banks of each group (map of the 340 um run: ``r6-overflow.png``). A count of flops by
zone on the 340 um placement shows why: the placer filled each channel with about 6,000 unrelated
cells and 160 to 400 request-pass flops, and put 509 of bank 3's flops in the spine behind bank 3
and most of bank 4's in the channel of banks 6 and 7. The placer reads a net through an SRAM as
short, and nothing kept unrelated logic out of the channels.

R7: regions, no spine
---------------------

The channels take the widest value that fits the core (418.08 um), so no spine is left between
the groups, and each channel becomes a placement region for its pair's bank logic (the cells that
``flow/bank_regions.tcl`` traces to one bank, 6,848 to 6,939 cells and 151,227 to 152,371 um2 a
pair, 47 to 48 % of the region). Three variants:

.. list-table::
   :header-rows: 1

   * - Variant
     - Placement
     - Setup after placement
     - Probe overflow
   * - R7a
     - regions, by wire length
     - -0.750 ns (TNS -438.7 ns)
     - 1,608 (1,487 over the banks)
   * - R7b
     - regions, timing-driven
     - stopped in repair
     - not reached
   * - R7c
     - no regions, timing-driven
     - +0.003 ns
     - 17,608

* R7b first stopped again with ``[CRITICAL RSZ-2008] buffering pin _134480_/Y: wire step options
  empty``, the driver of the core reset, whose loads lie in every region. With the 26 nets of over
  200 pins held out of the placer's rebuffering (and ``-keep_resize_below_overflow 0``) it placed.
  Setup repair then began at -12.9 ns on 18,048 endpoints (R7a: -14.8 ns on 12,041) and had not
  finished its first pass after 15 minutes, so the run was stopped and R7a's wire-length placement
  is kept.
* In R7a every bank flop lies in its own channel and no other flop does, apart from five
  request-pass flops that legalization moved (R6 at 340 um: 6 to 509 bank flops outside).
* The overflow left in R7a (``r7-overflow.png``) lies over the banks between neighbouring
  channels. Its nets are repair buffers of the request pass, ``compare_sum`` and the decodes
  of it, whose loads lie in several channels at once (for example ``net7389``: 7 loads from
  x = 525 to 2,181 um).

Scan stitching stalled on R7a's placement: the tree that repair_design built for ``scan_en``
reached the far clock gates in 10.9 ns, through 14 levels of ``sg13g2_buf_1`` with slews up to
1.99 ns, against the function constraints' bound of 7.142 ns, and timing repair made no progress
on 2,268 endpoints in 12 minutes. ``scan_en`` changes only between shift and capture cycles, so
the flow's function constraints now give it one shift period (40 ns). Sign-off holds it constant
in both modes. R7a was restarted from detailed placement with that change.

R7a through the clock tree and global route
-------------------------------------------

R7a went on from detailed placement at eight threads (flow commits d47e9fc to 2f94454). Setup
repair at scan stitching made no progress in 20 minutes, and the one after the tree spent 14
minutes in buffer removal (a stack sample showed ``UnbufferMove`` estimating slews behind wide
nets); stitching now leaves setup to the tree stage, and later repairs skip buffer removal.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold
     - Other
   * - detailed placement
     - -0.750
     - -438.7
     - (ideal clocks)
     - 2,688,527 um2
   * - after scan stitching
     - -1.138
     - -626.8
     - (ideal clocks)
     - 2,721,346 um2
   * - after the tree
     - -0.505
     - -17.2
     - +0.045 ns (fast)
     - latest sink 2.259 ns, mean 2.053 ns; SRAM lead 0.806 ns slow, 0.354 ns fast
   * - after shift hold
     - (not repaired here)
     - (not repaired here)
     - shift +0.169 ns slow, +0.048 ns fast
     - 2,963,897 um2 with the SRAMs

Global routing at the flow's reserves (0.45, 0.35, 0.1, 0.1) had not converged after 30 extra
iterations, dropped the non-default rule of one clock net (GRT-0273) and started again; it was
stopped after 35 iterations and 50 minutes. A copy with 0.3 and 0.25 on Metal2 and Metal3
(``build/c1b``) ended its 30 iterations in 41 minutes with overflow left::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          668283        416837           62.37%             0 /  0 /  0
    Metal3          883778        537637           60.83%             2 /  0 / 460
    Metal4          864542        351740           40.69%             1 /  2 / 326
    Metal5         1081919        239278           22.12%             2 /  1 / 530
    Total          3498522       1545492           44.18%             5 /  3 / 1316

On its global-route parasitics setup fell to -5.615 ns (TNS -2,401.8 ns). The worst path runs
from ``u_memory.u_request_pass.compare_sum[14]_reg`` to bank 7's arbiter through rebuffered
nets of 2.332, 1.698 and 1.932 ns, the detours of nets that serve several channels. A probe of
the shift-hold database gave 2,450 (2,071 over the banks), so the tree did not add much; the
cause is the request-pass nets of F-2 in the design review, not the reserves. The repair steps
of that copy were stopped after an hour, before they reported.

Where the crossing nets come from
---------------------------------

The cells of R7a's worst global-route path, in the shift-hold database, hop between the
channels: ``rebuffer11139`` at (2135, 869) um below the mouth of banks 6 and 7,
``fanout7944`` at (2172, 1346) in that channel, ``rebuffer11248`` at (1477, 1402) in the channel
of banks 4 and 5, ``rebuffer11633`` at (517, 1353) in the channel of banks 0 and 1, the decode
``_095549_`` at (504, 794) below it, and so on, eight crossings before bank 7's arbiter. The
regions are inclusive: they hold the bank logic in, but keep neither the shared request-pass
decodes nor the repair buffers of nets with loads in several channels out, and each such hop
crosses two banks.

R8: a buffer at each channel mouth (trial)
------------------------------------------

``build/c5`` repeated R7a from detailed placement with one extra step before electrical
repair: every net whose loads lie in two or more channels gave each channel's loads a
``sg13g2_buf_4`` at the middle of that channel's mouth (411 buffers on 137 nets). Setup after
placement fell to -1.563 ns (TNS -1,908.8 ns; R7a -0.750 ns), and the probe overflowed more:

.. list-table::
   :header-rows: 1

   * - Run
     - Probe overflow
     - Over the banks
     - Elsewhere
     - Horizontal / vertical
   * - R7a
     - 1,608
     - 1,487
     - 121
     - 1,451 / 157
   * - R8
     - 2,948
     - 1,283
     - 1,665
     - 413 / 2,535

The crossings over the banks fell only a little, and the mouths, where all the new buffers
stand, filled up (``r8-overflow.png``). The step is not kept. The next attempt keeps the
unrelated logic out of the channels during placement (exclusive regions) together with a split
of multi-channel nets along the south band, and is judged by the same probe.

R9: exclusive regions (trial)
-----------------------------

``build/c6`` repeated R7a's global placement with the regions set exclusive. The placed cells
by zone came out exactly as in R7a (5,187 to 5,252 cells of traced bank logic in each channel,
none of the request pass), so the placer already kept unrelated cells out, and the run was
stopped before detailed placement. What the channels hold besides their bank logic comes from
the later stages: after shift hold they hold 4,367 ``fanout``, 932 ``wire`` and 401
``rebuffer`` cells of the repair steps, besides 27,721 cells of bank logic and the clock tree's
own buffers. Repair buffers that serve loads in several channels are the ones that cross the
banks. The next attempt buffers each multi-channel net per channel before electrical repair,
with each channel's buffer at the centre of its own loads rather than at the mouth (R8), and
keeps repair from moving cells across the banks.

R10: a buffer per channel at the centre of its loads
----------------------------------------------------

``build/c7`` repeated R7a from detailed placement with the split of R8, but each channel's
buffer stands at the centre of that channel's loads, and nets whose driver lies in another
channel are split too (414 buffers on 140 nets; ``flow/place_detail.tcl``, section CHANNEL
BUFFERS). Setup after placement: -0.814 ns, TNS -416.9 ns (R7a: -0.750 and -438.7).

.. list-table::
   :header-rows: 1

   * - Run
     - Probe overflow
     - Over the banks
     - Elsewhere
   * - R7a
     - 1,608
     - 1,487
     - 121
   * - R10
     - 1,174
     - 1,050
     - 124

The split is kept. What is left (``r10-overflow.png``) still lies over the inner banks of each
group, in scattered gcells and in a few straight runs across banks 1 and 2 and bank 5, from nets
whose driver stands in one channel and whose loads stand in another, and from the repair trees
that electrical repair builds after the split. R10 has not been taken through the tree and
global route.
