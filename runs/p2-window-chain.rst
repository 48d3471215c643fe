P2: window chain and cheaper taps
=================================

Beam j uses element i exactly one cycle after beam j-1, so the window no longer needs to be selected in every lane. Each lane now registers the window it used and passes it to the lane of the next beam, and the bank streams the window of the column it is loading. The tap units take a shared row sum and column term, the accumulators are offset so that whole delays are plain shifts, and the interpolation uses no multiplier. The ports did not change and all twelve bench runs gave the same results before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (750730a)
     - P2 (7aef476)
   * - cells after synthesis
     - 123,786
     - 91,276
   * - flops
     - 18,910
     - 18,654
   * - core (um)
     - 2806 x 1754
     - 2643 x 1652
   * - utilization at floorplan
     - 53.05 %
     - 53.03 %
   * - WNS after detailed placement (ns)
     - -0.406
     - -0.040

Worst placed paths of each class in P2 (slow corner setup, fast corner hold, ideal clocks)::

    class           setup ns   hold ns
    sram_read          0.523     1.808   bank 1 A_DOUT[2] -> read_data[2]_reg
    sram_address       2.556    -0.137   write_index[0]_reg -> bank 4 A_DIN[15]
    lane              -0.040     0.163   tap_delay[1]_reg -> select_miss_reg
    accumulator        0.430     0.256   u_acc.sum[1]_reg -> sum[15]_reg
    input_port         0.721     0.088   test_mode -> RESET_B
    output_port        2.565     0.137   beam_index[1]_reg -> beam_index[1]

The SRAM read side has 0.52 ns and the address side 2.56 ns, which confirms the plan's early SRAM clock: a lead of 0.9 ns at the slow corner leaves about 1.4 ns on the read side and 1.7 ns on the address side before clock skew. The SRAM hold miss is before the tree and ideal clocks; the early SRAM clock adds to its hold margin.

The tile is still far above the planned 33,000 cells. The flops alone (18,654) are 58 % of the standard-cell area, and the lock's planned size of 66,000 cells allows up to 99,000 after synthesis, which this run meets.
