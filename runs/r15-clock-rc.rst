R14 routed, the ECO stage, and R15: estimates at the corners' RC, and wide tree nets
===================================================================================

Routed clock latency (R11d)
---------------------------

On R11d's routed database the latest clk_core sink arrives at 3.146 ns at the slow corner
against 2.265 ns on the tree's placement estimates (``make clock-targets`` on ``build/c11e``).
Its path was read three ways: on the extracted parasitics that the ECO stage writes
(``build/c11c/mbf_tile/eco_slow.spef``, OpenRCX with the kit's rules at 111 %), and on the
global-route estimates of ``4_1_route_global.odb``, both with ``report_checks -format
full_clock_expanded`` to ``u_memory.g_bank[2].u_bank.frame_slot[7]_reg/CLK``:

.. code-block:: text

   stage                                       global-route estimate   extracted
   clkport_clk_core .. clkbuf_regs_0 (8 bufs)        1.022               1.079
   clkbuf_0 .. clkbuf_4_7_0 (5 levels)               0.757               0.885
   clkbuf_7_63__f (drives 6 leaf buffers)            0.221 (0.420 pF)    0.288 (0.501 pF)
   wire and clkbuf_leaf_207                          0.695               0.885
   sink                                              2.702               3.143

Two causes, each seen in these lines:

* The estimates are nominal at every corner. The platform's RC figures (``setRC.tcl``) are
  fitted to the kit's nominal OpenRCX model, while extraction at the slow corner takes that
  model at 111 % in resistance and capacitance, so wire delay runs about 1.23 times the
  estimate. The buffer levels whose delay is mostly wire are 16 to 37 % slower extracted.
* One net of the H-tree's last level, ``clknet_7_63__leaf_clk_core_regs``, drives six leaf
  buffers spread over 898 um (half-perimeter) on both sides of a bank column. Routed on
  Metal4 and Metal5 round the column it took 2,403 um of wire, and the wire to its farthest
  leaf buffer cost 0.7 to 0.8 ns. The tree's placement estimates see neither the detour nor the
  wire's delay; the global route's estimate sees most of it (0.695 ns). Other tree nets of
  that level span up to 1,343 um (``clknet_7_105__leaf``). R14's tree has the same kind of net
  (``clknet_7_111__leaf`` 1,060 um, ``clknet_7_63__leaf`` 1,010 um, read from
  ``3_1_shift_hold.odb``).

On R14's global route (``build/c14``) the latest clk_core sink is at 2.454 ns on the
global-route estimates, nominal RC.

Change (flow commit f083993)
----------------------------

* ``flow/rc.tcl`` replaces the platform's RC file in every stage: it reads the platform's
  figures and sets them per corner at 111 % (slow) and 89 % (fast), the factors that the ECO and
  final stages apply to extraction. The clock wires' figures follow per corner. The file fails on
  a line that it does not parse; it was seen to fail on a line that already names a corner.
* ``flow/cts.tcl``, section Long tree nets: the loads of every tree net wider than
  ``CTS_NET_SPAN`` (400 um) are split at the widest gap along the longer side until each group
  spans 400 um or less, and each group more than 200 um from the driver gets a buf_16 at its
  centroid.

R15 (``build/c15``) repeats the whole flow with both, from the same synthesis.
