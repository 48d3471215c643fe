Integration notes
=================

The tile is delivered as a hard block with GDS, an abstract LEF, Liberty views at the slow and the fast corner, a gate netlist, SPEF at both corners and one SDC for each mode and corner. It is one of 64 tiles in the probe ASIC. Its neighbours on the west, north and east sides are the pitch-matched element array, so every wide interface sits on the south edge. The outline is frozen at 2683.20 x 1697.22 um (Implementation plan of mbf_tile, section RTL freeze), with the core at (20.16, 22.68) um and 2642.88 x 1651.86 um in size.

The behaviour given below is that of RTL f2f87fa, and every figure below that comes from a layout is taken from run R31, whose final database is ``build/c31/mbf_tile``. Release 1.1 is RTL 15eb732, whose ``COMMIT`` write completes without waiting for the core and whose counter snapshot clears on ``rst_core_n`` (release notes, section Known faults of release 1.1). R31 was built on RTL f2f87fa: synthesis, floorplan, placement and scan stitch of run R25 (a clean checkout at flow commit 7e17fe9), clock tree, global and detailed route of run R26 (flow commit 130ede4), the first ECO round of run R27 (flow commit 7ade567) and its own second ECO round and final stage (flow commit 4408710). Its pins, SRAM placement and supply straps are those of R24 (checked on R31's final DEF and by ``make power-sources-check``); its scan chains are R25's. The release sign-off of R31 ran at commit 4408710 and passed (see Open items). The project's clock-target and scan checks, the hand-off views, the skew schedule and the port clock arrival were made at flow commit 4408710. The pin rules, budgets and supply rules below do not depend on the run.

The views were built from R31's final database with ``make views BUILD=build/c31/mbf_tile``. Their SDC gives exactly the worst port slacks of the project SDC in both modes and at both corners (0.0 ps apart), and every view was read back. Note that the SPEF of the views is the flow's own extraction, scaled by 1.11 at the slow corner and 0.89 at the fast one, and not the extraction that sign-off uses, and that the flow times the netlist with the kit's standard-cell Liberty (revision 0.1.4), where sign-off reads the IHP platform's (revision 0.1.3). Timed with the views' SPEF and the kit's Liberty, the read-back of R31 gives a worst setup slack of -0.108 ns at the slow corner in function mode, while sign-off's own extraction and Liberty give +0.026 ns. A flat analysis with the delivered netlist and SPEF and the kit's Liberty will therefore see a setup miss of 0.108 ns at the slow corner that sign-off does not. The read-back's worst hold slack at the fast corner is +0.019 ns (sign-off +0.035 ns).

Placement and pins
------------------

Signal pins sit on the south and west edges only. Each pin is a 0.2 um wide, 0.8 um deep rectangle on the die edge, centred on a routing track. The pins of each group are spread evenly over a fraction of the core width (south) or over a span of the core height (west). The positions below are the centres of the first and last pin of each group in the PINS section of run R31's final DEF, which is the same as that of runs R23 and R24.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order
     - Layer
     - First to last pin in R31 (um from the die's south-west corner)
     - First to last pin in R31 (fraction of the die edge)
     - Pin pitch in R31, about
   * - south
     - ``smp_data[0]`` to ``smp_data[319]``, ``smp_valid``
     - Metal2
     - x = 75.36 to 1603.68
     - 0.0281 to 0.5977
     - 4.8 um
   * - south
     - ``clk_smp``, ``rst_smp_n``, ``clk_core``, ``rst_core_n``
     - Metal2
     - x = 1642.08 to 1701.60
     - 0.6120 to 0.6342
     - 20 um
   * - south
     - ``beam_valid``, ``beam_index[2:0]``, ``beam_miss[1:0]``, ``beam_a[15:0]``, ``beam_b[15:0]``
     - Metal2
     - x = 1879.20 to 2548.32
     - 0.7004 to 0.9497
     - 18 um
   * - west
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal3
     - y = 46.62 to 859.32
     - 0.0275 to 0.5063
     - 8.1 um

The south spans are set as fractions of the core width (0.02 to 0.60, 0.61 to 0.64 and 0.70 to 0.96), counted from the core's west edge at x = 20.16 um. The west span starts 20 um above the core's lower edge (y = 42.68 um) and ends 20 um below the halo of the lowest SRAM, so its upper end follows the floorplan. In run R31's final DEF the lowest SRAMs start at y = 888.30 um and their halo is 5.04 um, so the span ends at y = 863.26 um.

The order of the pins is as follows:

* South edge, west to east: ``smp_data`` bit 0 to bit 319, that is element 0 westmost and each element's ten bits LSB first (subaperture A row by row, then B), then ``smp_valid``, ``clk_smp``, ``rst_smp_n``, ``clk_core``, ``rst_core_n``, and then the beam outputs in the sum chain's bit order (``beam_valid``, ``beam_index``, ``beam_miss``, ``beam_a``, ``beam_b``, each bus LSB first).
* West edge, south to north: APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``), then ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``, each bus LSB first.

Supply
~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is joined to ``VDD`` inside the block. Both supply pins are TopMetal1 straps that run north to south, 2.2 um wide, with one ``VDD`` and one ``VSS`` strap in every 50.4 um, a third of the chip's TopMetal2 pitch. The TopMetal1 sides of the block's power ring (5 um wide, next to the west and east edges) belong to the same pins. The supply pins of run R31's final DEF have 52 ``VDD`` straps (x = 58.96 to 2629.36 um) and 53 ``VSS`` straps (x = 33.76 to 2654.56 um). The abstract LEF built from R31 carries the same straps.

The chip feeds the block from its own TopMetal2 grid:

* TopMetal2 straps run east to west, one ``VDD`` and one ``VSS`` strap in every 151.2 um.
* ``VDD`` straps lie a quarter pitch (37.8 um) and ``VSS`` straps three quarters of a pitch (113.4 um) above the core's lower edge, that is at y = 60.48 um and y = 136.08 um and every 151.2 um above.
* A TopVia2 array must be placed at every crossing with a TopMetal1 strap of the same net. With eleven TopMetal2 straps of each net over the block, the R31 grid gives 572 such crossings on ``VDD`` and 583 on ``VSS`` (the ring sides are not counted), as R23 and R24 did. The sign-off configuration lists them as the supply feed points, generated from the block's grid by ``scripts/power_sources.py``, and ``make power-sources-check`` finds that they match R31's final DEF.

The block's share of the specification's IR-drop limit is 3 % of the supply on each rail, counted from these crossings. The static analysis of run R31's release sign-off, with ideal supplies at these 572 and 583 crossings, gave 0.14375 % (1.72 mV) on ``VDD`` and 0.093667 % (1.12 mV) on ``VSS`` at 1.2 V and 171.8 mW. These figures are estimates (see Estimates). The chip's own drop from its supply down to TopMetal2 comes on top of the block's drop, because the drops of the levels add. The chip must therefore hold its TopMetal2 at the crossings within what remains of the total budget after the block's 3 %.

Routing layers and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The block routes its signals on Metal1 to Metal5 and builds its supply grid on Metal1, Metal5 and TopMetal1. The chip must leave Metal1 to Metal5 and TopMetal1 free over the block.
* TopMetal2 belongs to the chip. Apart from the feed straps above, the chip may route over the block on TopMetal2.
* The abstract places obstructions on Metal1 to Metal5 and TopMetal1 over the whole outline. Each pin is cut out of the obstruction on its own layer, grown by the layer's minimum spacing (0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1).
* Signal pins are reached from outside the outline on their own layer (Metal2 on the south edge, Metal3 on the west edge).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Relation
   * - ``clk_core``
     - 7.142 ns (140 MHz)
     - chip clock generator
     - master
   * - ``clk_smp``
     - 57.136 ns (17.5 MHz)
     - the same generator, through the ADC bank
     - ``clk_core``/8, rising on ``clk_core`` rising edges
   * - ``pclk``
     - 40 ns (25 MHz)
     - probe controller
     - asynchronous to both

``clk_core`` and ``clk_smp`` are not synchronized inside the block. The sample transfer from ``clk_smp`` to ``clk_core`` is an ordinary timed path, with one core period for setup and hold checked at the common edge. The block is timed with both clocks rising together at its pins. A ``clk_smp`` edge that reaches the block's pin ahead of ``clk_core`` takes from the transfer's hold margin, and one that comes late takes from its setup margin. In run R31 the transfer keeps a hold slack of only 0.074 ns at the fast corner and a setup slack of 1.827 ns at the slow corner (Skew schedule of mbf_tile, section Slack of the paths behind each offset), so the chip must deliver ``clk_smp`` aligned with ``clk_core`` at the pins and never ahead of it. The block's own schedule of its clock tree, which is planned to delay ``clk_smp`` so that it lands just after the transfer registers, is given in the skew schedule (Skew schedule of mbf_tile, section Schedule).

In scan shift all three clocks run at 25 MHz from one tester edge.

Mean clock arrival
~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The SDC takes this arrival from ``at_mean_arrival``, which picks the register whose clock arrives nearest the mean of all registers of that clock (SRAMs and clock gates left out). The figures below are that mean, midway between early and late arrival, after the block's clock pin. They were measured on run R31's final database and its SPEF from the flow's own extraction (the SPEF of the views) with ``make port-clock-arrival`` (``scripts/port_clock_arrival.tcl``), one OpenROAD session per corner in function mode. The last two columns give the range of the registers on the budgeted port paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean arrival in R31, slow
     - Mean arrival in R31, fast
     - Port registers in R31, slow
     - Port registers in R31, fast
   * - ``clk_core``
     - 17,603
     - 2.336 ns
     - 0.999 ns
     - 2.214 to 2.252 ns
     - 0.951 to 0.966 ns
   * - ``clk_smp``
     - 326
     - 2.516 ns
     - 1.045 ns
     - 2.461 to 2.564 ns
     - 1.012 to 1.073 ns
   * - ``pclk``
     - 727
     - 1.432 ns
     - 0.608 ns
     - 0.884 to 1.513 ns
     - 0.371 to 0.637 ns

The slow corner is 1.08 V and 125 C, and the fast corner 1.32 V and -40 C.

Port budgets
------------

The budgets of the function mode are given below. Every input is driven by a ``sg13g2_buf_4`` and every output carries 20 fF. Input delays count from the clock edge at the mean register arrival above, and output delays are required before the next such edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``smp_data[319:0]``, ``smp_valid``
     - ``clk_smp``
     - 25.0 / 0.0 ns
     -
   * - ``beam_valid``, ``beam_index``, ``beam_miss``, ``beam_a``, ``beam_b``
     - ``clk_core``
     -
     - 3.2 / 0.0 ns
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 16.0 / 0.0 ns
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 16.0 / 0.0 ns

For example, the samples of a period must be stable at the pins from the ``clk_smp`` edge until 25 ns after it reaches the block's registers, which in run R31 is 27.516 ns after the edge at the ``clk_smp`` pin at the slow corner. The beam outputs are valid 3.2 ns before the next ``clk_core`` edge at the block's registers, so the chip has 3.2 ns from the pin to its own capture, counted against that edge.

The resets, ``test_mode``, ``scan_en`` and ``scan_in`` are static in function mode. Each keeps a bound of one core period (7.142 ns, clock latency ignored) and has no hold check. ``scan_out`` has the same bound. The clock uncertainties used for setup are 0.2143 ns on ``clk_core``, 1.7143 ns on ``clk_smp`` and 1.2 ns on ``pclk``, and 0.05 ns for hold, with 5 % early and late derates.

In scan shift (``test_mode`` and ``scan_en`` high, 40 ns on every clock) the tester drives every input 16 ns after the shift edge and strobes every output 16 ns before the next one. ``scan_in`` and ``scan_out`` are timed against ``clk_core``, and the other ports against their own clock:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max / min)
     - Output delay (max / min)
   * - ``scan_in[7:0]``
     - ``clk_core``
     - 16.0 / 0.0 ns
     -
   * - ``scan_out[7:0]``, beam outputs
     - ``clk_core``
     -
     - 16.0 / 0.0 ns
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``
     - 16.0 / 0.0 ns
     -
   * - APB inputs and outputs
     - ``pclk``
     - 16.0 / 0.0 ns
     - 16.0 / 0.0 ns

The resets are held still during shift and keep a bound of one shift period (40 ns) without a hold check.

Resets
------

Resets are active low and may be asserted at any time. ``rst_core_n`` and ``presetn`` act at once, and ``rst_smp_n`` acts at the third ``clk_smp`` rising edge (interface note, section Resets). Each is released by a two-stage synchronizer of its own clock, which must be running for the release to take effect. Every reset must be held low for at least four cycles of each clock that it acts on, and ``rst_core_n`` also for at least four ``pclk`` cycles. The effect of each reset alone is given in full in the interface note (Interface of mbf_tile, section Resets) and is summarized here.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Effect when asserted alone
   * - ``rst_core_n``
     - ``clk_core``
     - The core pipeline, miss counters, pending set and steering copies clear, and the beam outputs are zero. APB accesses to core state complete with ``pslverr``, and a commit that the core has not kept is lost with its ``COMMIT`` write ending in ``pslverr``. The staging registers and the counter snapshot keep their values. After release the core aligns to ``clk_smp`` and ``beam_valid`` stays low until a new line starts.
   * - ``rst_smp_n``
     - ``clk_smp``
     - The capture registers clear at the third ``clk_smp`` edge after assertion. The periods captured at the first two edges are delivered, and the invalid periods that follow end the line. After release the first valid period starts a new line.
   * - ``presetn``
     - ``pclk``
     - The staging registers return to zero and the APB side of both handshakes returns to idle. A commit that the core has not yet kept is lost. The core keeps its pending set, and the counters and the data path are not affected.

After ``rst_core_n`` the software must commit its steering again, because the core's pending set is cleared.

Sum chain
---------

The tiles add their partial beams in lockstep. The beam pair j of the period captured at ``clk_smp`` edge E leaves the tile at ``clk_core`` edge E+28+j on every tile, so tiles that share ``clk_smp`` and were released from ``rst_core_n`` at any phase stay aligned. The beam outputs never stall and are zero outside valid beams.

Software
--------

* Write the staging registers, then ``COMMIT.GO``. The ``COMMIT`` write completes once the core has kept the commit (four wait states in each of the four such writes of the four-state simulation, ``make xcheck``, with a 40 ns ``pclk`` and a 7.142 ns ``clk_core``; the number depends on the phase of the two clocks), or with ``pslverr`` if the core reset drops it. The commit is used from the next line start on.
* Miss counters saturate at 65535 and clear with ``COMMIT.CLEAR``.
* ``CORE_STATUS.PHASE_ERROR`` means that ``clk_smp`` moved against ``clk_core``. Only ``rst_core_n`` realigns the tile.

Scan
----

The block has eight scan chains, each within one clock domain, from ``scan_in[i]`` to ``scan_out[i]``. Every flop is on a chain and the SRAMs are not scanned. In functional mode ``test_mode`` and ``scan_en`` must be held low. For shift both are high: ``test_mode`` bypasses the reset synchronizers and holds the SRAMs idle, and ``scan_en`` opens every clock gate. All three clocks shift at 25 MHz from one tester edge, and the resets are held still.

The chains are stitched by the flow after placement, so their order changes with every layout, and the lengths of the release netlist come with its scan report. Run R31 keeps the chains that run R25's scan stitch made on its placement, and its scan report (``build/c31/mbf_tile/reports/scan_chains.txt``) gives them as follows:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in R31
   * - 0 to 5
     - ``clk_core``
     - 2,934, 2,934, 2,934, 2,933, 2,934, 2,934
   * - 6
     - ``clk_smp``
     - 326
   * - 7
     - ``pclk``
     - 727

The ``clk_core`` chains are balanced to within two flops, and the longest chain sets the shift length (2,934 cycles in R31, 117.4 us at 25 MHz). A pattern was shifted through all eight chains of run R31's final netlist in simulation (``make scan_sim_final`` at flow commit 4408710, SCAN SHIFT PASS), and each chain returned it after its length in shifts. Only shift is constrained. Capture with ``test_mode`` high and ``scan_en`` low has no timing mode of its own.

Estimates
---------

The kit's SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``) has Liberty views at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast corner, but its fast view is characterized at 1.32 V and -55 C, against -40 C for the standard cells. Its layout enters the block's timing and power analysis through its abstract and its Liberty only. The following figures rest on these models and are estimates:

* every fast-corner figure that passes through an SRAM timing arc or pin, among them the SRAM clock latencies and offsets and the read and address side slacks at the fast corner in the skew schedule;
* the power of 171.8 mW (run R31, typical corner, function workload), whose SRAM share of 36.6 mW comes from the SRAM's typical Liberty, and whose switching activity comes from a simulation without cell delays, so glitch power is left out;
* the IR drop of 0.14375 % on ``VDD`` and 0.093667 % on ``VSS`` (run R31), which uses that power and sees the SRAMs only through their abstract supply pins.

Open items
----------

The block is signed off in release mode. The release sign-off of run R31 (``signoff run signoff/mbf_tile.toml --release`` at commit 4408710) ended SIGNOFF PASS with 30 checks passed, among them routing, antenna, the supply grid, DRC, LVS, power, IR, the clocks, the port buffers, slack, electrical and the run record. Frozen, rebuilt, levels and faults had nothing to judge and are not applicable. The timing and electrical figures of that run are as follows:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure in R31
     - Limit
   * - Setup, function mode, slow corner
     - +0.026 ns
     - 0 ns
   * - Hold, fast corner, function and scan shift mode
     - +0.035 ns
     - 0 ns
   * - Slew, capacitance and fanout, every corner and both modes
     - no pin over. The closest at the slow corner are an SRAM data input (bank 7's ``A_DIN[56]``) at 0.5932 ns of slew against 0.5952 ns, an SRAM output (bank 1's ``A_DOUT[25]``) at 57.8 fF against 64 fF, and two buffer outputs at the fanout limit of 8.
     - each pin's own limit
   * - DRC, release mode
     - no marker on 590 KLayout rules
     - no marker

Sign-off also left some things unchecked:

* The release mode does not run the kit's extra DRC rules on a block of over 10,000 cells.
* Density was not checked.
* The SRAMs are black boxes in DRC and LVS.
* The equivalence checks against the synthesized netlist and the RTL compare only with ``scan_en`` = 0 and ``test_mode`` = 0, and leave the ``scan_out`` outputs out.

A whole sign-off run without ``--release``, which includes the kit's extra DRC rules, was not run on R31; on R24 it was stopped before its DRC ended, and on run R23 it passed all 862 DRC rules.

Beyond sign-off, run R31 misses one of the project's own clock targets (``make clock-targets`` at flow commit 4408710). At the slow corner the latest ``clk_core`` sink arrives at 2.768 ns against 2.7 ns. The other thirteen targets pass at the slow corner (register skew 0.453 ns against 0.6 ns, each SRAM lead within 0.15 ns of plan, the ``clk_smp`` skew at 0.119 ns against 0.5 ns, the worst ``clk_smp`` to transfer register pair at 0.375 ns against 0.5 ns, the ``clk_smp`` offset at 0.215 ns against 0.10 +- 0.15 ns, and hold buffers at 1.691 % of the standard-cell area), and all fourteen pass at the fast corner (``clk_smp`` offset 0.070 ns). Two registers of the request pass, ``u_memory.u_request_pass.tap_out_of_range[26]_reg`` and ``tap_before_line[26]_reg``, are clocked later than the register mean by three and one ``buf_2`` at their clock pins (useful skew, added by the ECO stage; the skew schedule does not list them).
