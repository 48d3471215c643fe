P4: wide bank channels with the new lane
========================================

Run C1 showed that the 71.82 um bank channels overflow at their mouths and that 132.3 um channels route globally without overflow. This run places the P3 netlist (RTL 15eb732) on the wider channels. The core and die are unchanged, because the channels take their area from the spine and the south band.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ideal clocks)
     - P3 (71.82 um)
     - P4 (132.3 um)
   * - worst slack, all paths (ns)
     - +0.016
     - +0.012
   * - lane class (ns)
     - +0.366
     - +0.012
   * - SRAM read (ns)
     - 0.545
     - 0.805
   * - SRAM address (ns)
     - 2.366
     - 2.737
   * - input ports / output ports (ns)
     - 1.235 / 2.433
     - 0.347 / 2.630
   * - hold at the fast corner before the tree (ns)
     - -0.143
     - -0.189

The clock tree and global route of C1 have not been repeated on this placement yet.
