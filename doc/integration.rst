Integration notes
=================

The tile is delivered as a hard block with GDS, LEF, Liberty, a gate netlist, SPEF and one SDC for each mode. It is one of 64 tiles in the probe ASIC, and its neighbours on the west, north and east sides are the pitch-matched element array, so every wide interface sits on the south edge.

Placement and pins
------------------

* The south edge carries, west to east: ``smp_data`` by element (subaperture A row by row, then B, element 0 westmost), ``smp_valid``, ``clk_smp`` and ``rst_smp_n``, ``clk_core`` and ``rst_core_n``, then the beam outputs in the sum chain's bit order (``beam_valid``, ``beam_index``, ``beam_miss``, ``beam_a``, ``beam_b``, each bus LSB first).
* The west edge carries APB and scan.
* Signals use Metal1 to Metal5 only. The block's supply pins are TopMetal1 straps. TopMetal2 is free for the chip, which must feed the straps from its own TopMetal2 grid.
* The block's TopMetal1 straps run north-south, 2.2 um wide, with one VDD and one VSS strap in every 75.6 um. The chip's TopMetal2 grid is taken to run east-west with one VDD and one VSS strap in every 151.2 um, VDD a quarter pitch and VSS three quarters of a pitch above the core's lower edge, and a via array at every crossing with a strap of the same net. The block's static IR drop (limit 3 % per rail) is judged with the supply fed at those crossings only; the chip's own drop down to TopMetal2 comes on top.

Clocks
------

* ``clk_core`` (140 MHz) and ``clk_smp`` (17.5 MHz) must come from the same generator, with ``clk_smp`` rising on ``clk_core`` rising edges. The sample transfer between them is a timed path, so the two clocks must arrive at the tile's pins within the skew that the Liberty view's clock arcs assume. They are not synchronized inside.
* ``pclk`` is asynchronous to both.
* In scan shift all three clocks run at 25 MHz.

Resets
------

Each reset is asserted asynchronously and released inside the tile after two edges of its own clock, which must be running for the release to take effect. The effect of each reset alone is given in the interface note (Interface of mbf_tile, Resets). After ``rst_core_n`` the core aligns itself to ``clk_smp`` and software must commit its steering again, because the core's pending set is cleared.

Sum chain
---------

The tiles add their partial beams in lockstep. The beam pair j of the period captured at ``clk_smp`` edge E leaves the tile at ``clk_core`` edge E+28+j on every tile, so tiles that share ``clk_smp`` and were released from ``rst_core_n`` at any phase stay aligned. The beam outputs never stall and are zero outside valid beams.

Software
--------

* Write the staging registers, then ``COMMIT.GO``. Poll ``STATUS.COMMIT_BUSY`` until it reads zero before relying on the commit. The commit is used from the next line start on.
* Miss counters saturate at 65535 and clear with ``COMMIT.CLEAR``.
* ``CORE_STATUS.PHASE_ERROR`` means that ``clk_smp`` moved against ``clk_core``. Only ``rst_core_n`` realigns the tile.
