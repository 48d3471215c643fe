Implementation plan of mbf_tile
===============================

The tile is one flat block in IHP SG13G2 that runs its data path at 140 MHz on ``clk_core``. Samples arrive on ``clk_smp`` (``clk_core``/8, edge-aligned), steering arrives over APB on ``pclk``. Eight single-port 256x64 SRAM banks hold the sample history, one bank for each row of four elements. The behaviour at the ports is given in the interface note (Interface of mbf_tile). This note fixes how it is built: the pipeline, the units, the clocks, the floorplan and the main sizes.

Pipeline
--------

A sample period is eight core cycles. Edges are counted from the ``clk_smp`` edge E that captures the period, and cycle E+x is the core cycle that follows edge E+x. Every unit below runs on this fixed schedule, so no unit waits for another and no handshake exists inside the data path.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Action
   * - E
     - ``mbf_sample_capture``
     - samples, valid and toggle registered on ``clk_smp``
   * - E+1
     - ``mbf_sample_transfer``
     - samples, valid, line start, sample index n (9 bits), line count k and period parity loaded into the core
   * - E+2
     - ``mbf_request_pass``
     - request copy loaded from the pending set at line start, focusing accumulators stepped
   * - E+2+j
     - ``mbf_request_pass``
     - pass register of beam j loaded (tap base, steering, enables, k, valid, parity)
   * - E+3
     - ``mbf_request_pass``
     - reference taps of all 32 elements registered as shared-window starts and addresses
   * - E+3+j
     - ``mbf_request_pass``
     - taps of beam j for the 16 elements of each subaperture registered
   * - E+4+j
     - ``mbf_spare_arbiter``
     - beam j's requests and range misses compared and added to the bank's candidates
   * - E+9+j
     - ``mbf_request_pass``
     - hand-off register of beam j loaded from its pass register
   * - E+12
     - ``mbf_spare_arbiter``
     - grants and per-bank miss counts registered (rows 0 and 2), copied again at E+16 for rows 1 and 3
   * - F+t
     - ``mbf_bank``
     - SRAM clock edge of slot t, with F = E+13 for rows 0 and 2 and F = E+17 for rows 1 and 3
   * - F+t+1
     - ``mbf_bank``
     - read register beside the macro
   * - F+t+2
     - ``mbf_bank``
     - window stream register of the lane pair (slots 2 to 5) or spare hold (slots 0, 1, 6)
   * - E+16+j
     - ``mbf_lane``
     - lane copy of beam j loaded from the hand-off register
   * - E+16+j+i
     - ``mbf_lane``
     - tap stage of element i (0 to 7) of beam j
   * - E+17+j+i
     - ``mbf_lane``
     - select stage: pair and quarter taken from the window chain or a hold
   * - E+18+j+i
     - ``mbf_lane``
     - interpolate stage: 12-bit term
   * - E+19+j+i
     - ``mbf_beam_acc``
     - term pair of both lanes added in the one-cycle accumulator loop
   * - E+28+j
     - ``mbf_output_stage``
     - beam j of A and B in the output registers

The bank frame has eight slots. Slot t is the SRAM clock edge F+t, and its address and enables are driven in the cycle before.

.. list-table::
   :header-rows: 1

   * - Slot
     - 0
     - 1
     - 2 to 5
     - 6
     - 7
   * - Use
     - spare
     - spare
     - shared read, columns 0 to 3
     - spare
     - write

Lane 0 of beam j takes rows 0 and 1 of its subaperture and lane 1 takes rows 2 and 3. Element i of a lane is row 2l + i/4 (l is the lane), column i mod 4. Beam j uses element i in cycle E+17+j+i, exactly one cycle after beam j-1, so the shared windows reach the lanes as a chain:

* Each lane pair 2s + l has one window stream register in ``mbf_sample_memory``. It loads at every edge, from the early row (columns 0 to 3 at E+17 to E+20) or the late row (E+21 to E+24), and holds the window of element i during the cycle in which beam 0 uses it.
* A window entry has 70 bits: the shared window (60), its start a_L (9) and the element enable of the period (1).
* Every lane registers the entry that it used and passes it to the lane of beam j+1. The lane of the last beam passes nothing on.

The chain holds one entry per lane instead of four window registers per bank, and no lane selects among the eight windows of its elements.

Sample memory
~~~~~~~~~~~~~

Window w of column c holds samples 4w + c - 5 to 4w + c at address {c, w mod 64}, with sample 4w + c - 5 in bits 9:0 and bits 63:60 written as zero. In the frame of period n, slot 7 writes the window of column n mod 4 that ends with sample n, at address {n[1:0], n[7:2]}. ``mbf_write_buffer`` keeps the last five samples of each element of its bank to build that word.

Reads in slots 0 to 6 of frame n see windows written up to frame n - 1. For column c the newest complete window ends at the largest sample N_c <= n - 1 with N_c = c mod 4, so N_c lies between n - 4 and n - 1. A pair (m, m + 1) needs m + 1 <= N_c for every column, which gives m <= n - 5 and a shortest tap of 17 quarter samples. The oldest window still present ends at N_c - 252, because the slot 7 write of column n mod 4 replaces it only after the reads. A pair needs m >= N_c - 257 for every column, which gives m >= n - 258 and a longest tap of 1032 quarter samples.

A tap's pair lies in window w = floor((m - c + 5) / 4) at offset (m - c + 5) mod 4. Shared windows and spare reads both use this window, with one exception at the short end of the range. For a whole delay of 5 in column n mod 4, that window ends with sample n and is only written in slot 7 of the same frame. The bank then forwards its write word into the window stream, and a spare read of such a pair reads the previous window at offset 4, which holds the same two samples. Inside the core, taps are handled as whole delays a = ceil(D / 4) with m = n - a, so that comparisons never wrap. The shared window of an element is kept as its start delay a_L = n - L, and a tap is inside when 0 <= a_L - a <= 4, with the pair at offset a_L - a.

Request pass and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

The request pass evaluates one beam per cycle, all 16 elements of each subaperture at once, in the order of the grant table. A reference tap unit per element runs in the first cycle. Each bank's arbiter sees its four requests of beam j in one cycle, in column order, and keeps the first two early and the first three late requests with their address, offset, quarter, beam and column. The grants are fixed at E+12 from these five candidates, so the SRAM address of a spare slot is a registered value and the arbiter adds no logic in front of the macro. The number of missed terms of each bank (range misses plus requests beyond the grants) goes to the miss counters at the same edge.

The focusing accumulators start from 256 (BASE + 3), so every tap carries an offset of 3 and its whole delay is a = (D + 3) >> 2. The legal range becomes 5 <= a <= 258 and the line-start rule becomes a > k. The row sums BASE + F + 3 + ROW r and the column terms COL c are formed once per subaperture and shared by its 16 tap units. A tap base outside 12 bits puts every tap of the beam out of range, so the tap adders are 13 bits wide.

Every piece of steering that a period uses travels with it. The request copy changes only at line start. The pass, hand-off and lane registers of beam j each hold one period of that beam's tap base, steering, enables, k, valid flag and parity, and each loads at a fixed edge after the one before. The lanes therefore use exactly the steering that the request pass used for the same period, whatever the pending set does meanwhile.

Spare holds
~~~~~~~~~~~

A spare read delivers the requesting beam's two samples and quarter, tagged with beam, column and a valid bit. A hold loaded from slot 0 of period n is still needed by beam 7, column 3 after slot 0 of period n + 1 has read, so every spare slot of every bank has two holds, written by period parity. A lane whose tap is outside the shared window looks for a valid hold of its bank, parity, beam and column. If none exists the term is zero and missed.

Units
-----

Each module is one file in ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``mbf_tile``
     - all
     - top level, reset synchronizers, scan ports
   * - ``mbf_sample_capture``
     - ``clk_smp``
     - input registers and capture toggle
   * - ``mbf_sample_transfer``
     - ``clk_core``
     - toggle detection, phase counter, transfer registers, n, k, line start
   * - ``mbf_apb_regs``
     - ``pclk``
     - APB slave, staging registers, ``pclk`` side of both handshakes
   * - ``mbf_commit_core``
     - ``clk_core``
     - capture set, four-cycle check, pending set, acknowledge
   * - ``mbf_miss_counters``
     - ``clk_core``
     - eight saturating counters, phase error, snapshot and its acknowledge
   * - ``mbf_sample_memory``
     - ``clk_core``
     - request pass, the eight banks and the four window stream registers
   * - ``mbf_request_pass``
     - ``clk_core``
     - request copy, focusing accumulators, pass and hand-off registers, tap units
   * - ``mbf_tap_gen``
     - none
     - whole delay, quarter and legality of one element, from its row sum and column term
   * - ``mbf_spare_arbiter``
     - ``clk_core``
     - candidates, grants and miss count of one bank
   * - ``mbf_bank``
     - ``clk_core``
     - SRAM, frame sequencer, read register, shared window output, spare holds
   * - ``mbf_write_buffer``
     - ``clk_core``
     - last five samples of the bank's four elements
   * - ``mbf_lane``
     - ``clk_core``
     - lane copy, tap, select and interpolate stages, window chain register
   * - ``mbf_beam_acc``
     - ``clk_core``
     - accumulator of one beam and subaperture
   * - ``mbf_output_stage``
     - ``clk_core``
     - output registers
   * - ``mbf_bank_ram``, ``mbf_clock_gate``, ``mbf_sync``, ``mbf_reset_sync``
     - any
     - wrappers of the SRAM, the clock gate cell and the synchronizers

Registers that load on an enable sit behind ``mbf_clock_gate`` (``sg13g2_slgcp_1``), whose test enable is ``scan_en``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Source
     - Relation
   * - ``clk_core``
     - 7.142
     - chip clock generator
     - master
   * - ``clk_smp``
     - 57.136
     - clock generator through the ADC bank
     - ``clk_core``/8, edge-aligned, transfers timed
   * - ``pclk``
     - 40
     - probe controller
     - asynchronous

In shift mode all three clocks run at 40 ns. The transfer from ``clk_smp`` to ``clk_core`` is an ordinary timed path with a full core period for setup, and hold is checked at the common edge. A reset synchronizer output that is used as data or as a synchronous clear first passes two more flops without reset in its own domain, because its asynchronous assertion would otherwise reach those flops inside their setup window.

Crossings between ``pclk`` and ``clk_core`` carry only levels through two-stage synchronizers and data held stable by them. They are bounded by ``set_max_delay -ignore_clock_latency`` of one destination period with ``set_false_path -hold``.

Main sizes
----------

The sizes below come from the synthesis of the frozen RTL (commit 15eb732, run R1 in the run table). ``LANES`` is 32, because only 32 lanes give two partial beams per core cycle. Smaller values were synthesized for the record and are listed with the runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - standard cells
     - 90,738 cells, 1,568,307 um2
     - synthesis at the slow corner, 18,654 flops
   * - SRAMs
     - 745,444 um2
     - eight 784.48 x 118.78 um macros
   * - core
     - 2642.88 x 1651.86 um
     - (1,568,307 + 745,444) / 0.53 = 4.366 mm2 at 1.6:1, rounded to rows and sites
   * - die
     - 2683.20 x 1697.22 um
     - core plus 20.16 um (x) and 22.68 um (y) for the power ring, on the site and row grids
   * - bank channel
     - 132.3 um (35 rows)
     - 350 to 406 nets of two banks leave each channel through its spine-side mouth, which needs about 530 horizontal tracks on Metal3 and Metal5. 19 rows gave about 290 and overflowed
   * - spine
     - about 1,040 um
     - core width less two SRAM columns and their halos

The flops are most of the area: window chain and stream registers, spare holds, write buffers, and the steering copies (staging, capture, pending, request, pass, hand-off and lane).

The planned size of the tile is therefore the measured 90,738 cells, not the first estimate of about 33,000. That estimate assumed about 13,000 flops and a far smaller request pass and lane. The tile has 18,654 flops, and most of the difference lies in the per-beam steering copies and the 32 lanes, which the function needs at ``LANES`` = 32. The design is neither padded nor cut to meet the estimate. The specification's bound on synthesis (a planned size of 66,000 cells, of which 1.5 times is allowed) holds the measured count.

Latency budget
~~~~~~~~~~~~~~

The last beam of a period leaves 22 core cycles after the period's first bank read, which is the limit. Beam 7 takes its last element at F+11+7 and three lane stages, the accumulator and the output register follow.

Skew schedule
-------------

Placed timing with ideal clocks (run P2) leaves the SRAM read side 0.52 ns and the SRAM address side 2.56 ns at the slow corner. The SRAM clock pins are therefore tapped early from the ``clk_core`` trunk. A lead built from buffers scales with the corner, so it is planned per corner from the same branch.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Offset (slow)
     - Latency (slow)
     - Offset (fast)
     - Latency (fast)
     - Reason
   * - SRAM ``A_CLK`` of banks 0 to 7
     - -0.9 ns
     - 1.1 ns
     - -0.43 ns
     - 0.53 ns
     - read side 0.52 ns against address side 2.56 ns
   * - every other ``clk_core`` sink
     - 0
     - 2.0 ns
     - 0
     - about 0.96 ns
     - unscheduled

The first tree (run C1, estimated parasitics, not yet on extracted ones) achieved a lead of 0.852 to 0.895 ns at the slow corner and 0.372 to 0.412 ns at the fast corner, with SRAM latencies of 1.55 to 1.60 ns and 0.87 to 0.91 ns. The register mean came out at 2.45 ns (slow) and 1.28 ns (fast) rather than the planned 2.0 ns, so the SRAM latencies sit about 0.45 ns above their plan while the leads are on plan. The tree of run R1 routes clock nets on Metal4 and Metal5 and spaces the SRAM branch's buffers 1200 um apart. On its estimated parasitics the register mean is 1.93 ns (slow) and 0.88 ns (fast), the SRAM latencies 1.124 to 1.134 ns and 0.540 to 0.550 ns, and the leads 0.795 to 0.805 ns and 0.325 to 0.335 ns, within 0.15 ns of plan at both corners. The table is final only when these figures come from extracted parasitics of a clean route.

Clock tree budget
~~~~~~~~~~~~~~~~~

``clk_core`` enters at the south edge between the sample and the beam pins. A ``sg13g2_buf_16`` at the pin drives two branches: the register tree, which the tree builder grows from a root in the middle of the registers with buffers every 400 um, and the SRAM branch, which is built by hand and leaves at that first buffer. The register tree reaches every register through at most one clock gate. The budget below keeps the latest register sink under the 2.7 ns limit with about 0.4 ns left for the detailed route, and it sets the SRAM branch to the planned lead. The figures are from run R7 after the tree (estimated parasitics, clock wires on Metal4 and Metal5), on the path to a gated request-pass register near the latest sink.

.. list-table::
   :header-rows: 1

   * - Level
     - Slow (ns)
     - Fast (ns)
   * - pin and port buffer
     - 0.18
     - 0.08
   * - root repeater on the wire to the tree root
     - 0.17
     - 0.09
   * - tree root and three levels to the clock gates
     - 0.60
     - 0.29
   * - clock gate
     - 0.26
     - 0.12
   * - gated branch, five levels
     - 0.84
     - 0.38
   * - skew trim buffer
     - 0.17
     - 0.07
   * - register sink, budget
     - 2.22 (2.30 at most)
     - 1.02
   * - SRAM branch: port buffer, branch root, one delay stage
     - 0.42
     - 0.16
   * - SRAM branch: south run, trunk to the mouths, arm, leaf in the channel
     - 0.70
     - 0.35
   * - SRAM clock pin
     - 1.13 (plan 1.1)
     - 0.52 (plan 0.53)

Run R7's tree put the latest register sink at 2.259 ns and the register mean at 2.053 ns (slow), with the SRAM pins leading the mean by 0.806 ns (slow) and 0.354 ns (fast), inside 0.15 ns of plan. ``clk_smp`` lands 0.116 ns (slow) and 0.061 ns (fast) after the transfer registers. These figures are checked again on extracted parasitics of the routed database by the clock target script.

Runs R11 and R13 ran one arm to the outer pair of each side and a spur from there back to the inner pair. The inner pairs (banks 2 and 3, 6 and 7) then had one more buffer and twice the spur's 665 um of wire, and led by 0.702 to 0.745 ns at the slow corner, 0.156 to 0.198 ns short of plan (R13 after the tree). The branch now runs a separate arm from the top of the trunk to each pair's channel, so that every pair has the same number of stages. After R14's tree every bank leads by 0.847 to 0.875 ns (slow) and 0.358 to 0.389 ns (fast), within 0.075 ns of plan (estimated). On R11d's extracted parasitics the latest register sink moved from 2.265 ns to 3.146 ns after routing, which the budget above does not yet explain.

RTL freeze
----------

The RTL is frozen at commit 15eb732, the last change to ``rtl/``. The runs to GDS after it called for no RTL change: their misses lie in placement, clock structure and routing. The outline that the frozen netlist gives at 53 % starting utilization and 1.6:1 is fixed with it:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 2683.20 um
     - 1697.22 um
     - 4.554 mm2
   * - core
     - 2642.88 um
     - 1651.86 um
     - 4.366 mm2

Any later RTL change needs a reason from a report, a review or a failing test, written in its commit and in the run table.

Floorplan
---------

The SRAMs block Metal1 to Metal4, and Metal5, which runs east-west, is the only signal layer over a bank. Every SRAM signal pin lies on one long edge of the macro. The floorplan therefore turns each pin edge towards the logic it serves, with no SRAM between them, and follows the data flow: samples enter at the south-west, the write path runs to each bank, window reads go to the lanes, and the beams leave at the south-east.

Arrangement
~~~~~~~~~~~

* The eight banks stand upright against the north edge, subaperture A (banks 0 to 3) in the north-west corner and B (banks 4 to 7) in the north-east corner.
* Banks 4s+2l (R90, pins east) and 4s+2l+1 (R270, pins west) face each other across a channel, and the channel opens to the south. Lane l of subaperture s sweeps exactly these two banks (rows 2l and 2l+1), so the lanes of a pair sit below its channel mouth.
* The two pairs of a subaperture stand back to back, 9.6 um apart, and the two groups meet in the middle of the north edge. No logic lies between or behind the pairs.
* Each channel holds the logic of its two banks for global placement (a region per channel): read registers, spare holds, write buffers, frame sequencers and arbiters, and every cell whose whole fan-out ends in one of the banks or whose whole fan-in starts there.
* The band south of the banks, 866 um high, holds the sample capture and transfer under the sample pins, the request pass, the lanes and accumulators under the channel mouths, the output stage by the beam pins and the APB block by its west-edge pins.
* A soft blockage 40 um deep keeps the mouth of each channel for wires and repair buffers.
* The SRAM clock branch runs from the ``clk_core`` pin along the channel mouths and up each channel to the two clock pins of its pair.

Channel width
~~~~~~~~~~~~~

Per pair of banks, the width follows from the area of the bank logic and from the nets that leave through the mouth.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - bank logic of a pair
     - 151,000 to 152,400 um2
     - region report of global placement (run R7)
   * - channel area for half fill
     - 304,000 um2
     - repair and tree buffers need the rest
   * - channel height
     - 784.48 um
     - the macro's long edge
   * - width for area
     - 388 um
     - 304,000 / 784.48
   * - nets through the mouth
     - about 830
     - ports of two banks and their arbiters (about 170 inputs and 245 outputs each)
   * - vertical tracks per um
     - 3.3
     - Metal2 and Metal4 at 0.48 um pitch with 0.3 and 0.1 reserved for global routing
   * - width for the nets
     - 250 um
     - 830 / 3.3
   * - widest channel that fits
     - 418.08 um
     - (2642.88 - 4 x 2 x 118.78 - 2 x 8.64) / 4 = 418.84 um between the pin edges, on the site grid, before the move onto the tracks

The area sets the width, so the channels take the widest value that fits, 418.08 um between the pin edges, and the groups fill the north edge. The groups stand 3.66 um apart in the middle after the move onto the tracks (R13). The 5.04 um halo of each pin edge lies inside the channel, so each region is about 407 um wide (about 320,000 um2), and it is 47 to 48 % full before repair.

Nets that serve several channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing of run R7a did not converge (1,316 gcells of overflow after 30 iterations). The overflow lay over the banks, on request-pass nets whose loads lie in several channels and on their repair buffers. Three changes brought it down:

* Detailed placement splits every net that reaches several channels, with a buffer at the centre of each channel's loads (run R10: probe overflow 1,174 against R7a's 1,608).
* The bank supply vias have a single row of cuts, and the SRAM's Metal4 band is a block obstruction (section Metal5 over the banks; R11: 133 on R10's placement).
* Global routing keeps 0.3 of Metal2 rather than 0.45. After the tree, the lower halves of the two inner channels need 22 to 23 vertical tracks a gcell, where 0.45 left 21 (R11).

Run R11's global route then ended without overflow.

Pin edges on the Metal2 tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank's signal pins are 0.26 um Metal2 squares along its pin edge. At the nominal places of run R11 the pin edges of banks 3 and 7 held no vertical Metal2 track, because the banks' width (118.78 um) is not a multiple of the 0.48 um pitch, and detailed routing found 132 of each bank's terms off the grid (``DRT-0418``). The other six edges held a track only 0.04 um or less from the pins' edge. The floorplan now moves each bank by less than one pitch, so that a track runs down the middle of its pin edge: a bank with pins east moves east and a bank with pins west moves west. A channel then narrows by at most two pitches (417.34 um between the pin edges in run R13), and the back-to-back gap, set to 8.64 um, widens by as much and stays under twice the 5.04 um halo (9.42 um in R13). The floorplan check requires a Metal2 track at least 0.1 um inside every bank's pin edge; on R11's floorplan it fails on all eight banks, with no track at all in the edges of banks 3 and 7.

Power grid
~~~~~~~~~~

Upright banks bring VDDARRAY! out as Metal4 bars 73.3 um long, running east-west. The TopMetal1 straps cross them through stacked vias, so one strap of each net must cross every bar wherever a bank stands. The strap pitch is therefore 50.4 um, one third of the chip's TopMetal2 pitch of 151.2 um. At 75.6 um the straps missed bank 1's bars in one trial (PSM-0069).

Each of these stacked vias has a single row of cuts. Metal5 is the only signal layer that crosses a bank east to west, and full via arrays covered 22.5 % of each strap's column there, which left global routing 0 to 2 tracks a gcell at every strap over a bank (record R11).

Metal5 over the banks
~~~~~~~~~~~~~~~~~~~~~

The SRAM's view obstructs a 6.1 um band of Metal4 across the macro, between the VDD! and VDDARRAY! bars. OpenROAD's global router takes that band, when it is part of the macro, as a Metal5 blockage as well, so upright banks lost every east-west track in one gcell column each. The flow therefore reads a run-time copy of the SRAM's LEF without the band and puts the same rectangles back over each bank as block-level Metal4 obstructions. The detailed router and the checks see the same Metal4 blockage as in the kit's view, and the GDS is streamed with the kit's LEF and GDS. Together with the single-row vias, this took the probe on run R10's placement from 1,174 to 133 (record R11).

Earlier arrangements
~~~~~~~~~~~~~~~~~~~~

Each arrangement below was judged by a three-iteration global-route probe (``make gr-probe``) at the reserves of that time (0.45, 0.35, 0.1 and 0.1 on Metal2 to Metal5). The overflow maps are in the run records.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Probe overflow
     - Cause
   * - R2
     - two columns of four banks at the north corners, channels open towards the spine
     - 10,038
     - nets between a channel and the logic south of the column run round the column's end
   * - R3
     - R2 with bank regions
     - 18,369
     - the write path still crosses the columns
   * - R4, R5
     - upright pairs in a row, spread or packed in the middle
     - 29,833 and 42,342
     - east-west nets of the logic between or beside the pairs cross the banks
   * - R6
     - upright groups, channels of 201.6, 280 and 340 um, no regions
     - 23,885, 19,781 and 16,465
     - the placer fills the channels with unrelated logic, and bank logic lands behind its bank
   * - R7
     - upright groups, channels of 418.08 um, with and without regions
     - 1,608 with regions, 17,608 without
     - the remainder lies over the banks on buffered request-pass nets (``compare_sum`` and its decodes) whose loads sit in several channels

