P3: hold match off the window chain
===================================

In P2 the worst path ended in the lane's select stage. The window start of element i arrives there from the register of the previous beam's lane, which can be placed some distance away, and the lane then subtracted the tap, compared the lag, and only after that allowed the spare-hold match and the miss flag. The hold match does not need the window at all: a hold exists only for a tap that is active, legal and outside its window, because the request pass asked for it under exactly those conditions. The match now uses the tap-stage registers alone, and only the final miss term waits for the window compare.

The ports do not change. All twelve bench runs pass, coverage and mutants are unchanged (28 of 30, 18 of 20, the same four survivors).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks, same floorplan)
     - P2
     - P3
   * - worst slack, all paths (ns)
     - -0.040
     - +0.016
   * - lane class (ns)
     - -0.040
     - +0.366
   * - SRAM read (ns)
     - 0.523
     - 0.545
   * - SRAM address (ns)
     - 2.556
     - 2.366
   * - accumulator loop (ns)
     - 0.430
     - 1.354
   * - cells after synthesis
     - 91,276
     - 90,738

The worst path of P3 is now in the request pass (compare register to an arbiter candidate, +0.016 ns). Hold at the fast corner (-0.143 ns on an SRAM data input) is before the clock tree and is not meaningful yet.
