Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, each working concrete cases through it. A second set of cases was found later by reading the plan and the requirements. A third set (L-1 to L-6) came from reading the results of runs R1 to R5, and the new floorplan (implementation plan, section Floorplan) was reviewed in the same way as the first plan, against the requirements and that section alone (F-1 to F-4). A fifth set (A-1 to A-3) came from driving ``rst_core_n`` against APB accesses at chosen times, and from reading the clock-target check against the requirements. Every fault below was shown with a failing case, and each is fixed unless its row says otherwise. The last column names the testbench run (``+test=`` name) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At a line start the request pass had already used the old steering while the lanes used the new one, so the first period of every line read the wrong windows without a miss. Beams 5 to 7 of a line's last period could also see the next line's steering.
     - serious
     - Each period carries its line-start flag and the bank frame starts after the request pass. Steering reaches the lanes only through per-beam pass, hand-off and lane registers that move with the period.
     - ``steer_lines``
   * - DR-2
     - A spare read granted in slot 0 for beam 7, column 3 was overwritten by slot 0 of the next period before it was used.
     - serious
     - Two tagged holds per spare slot and bank, written by period parity.
     - ``spare_parity``
   * - DR-3
     - The beam outputs were counted as 39 pins instead of 38.
     - moderate
     - 38 in the port table.
     - floorplan check (pin order)
   * - DR-4
     - A commit held the staging registers until line start, so a later APB write was lost or tore the copy.
     - serious
     - The core copies a commit into its pending set at once and acknowledges. Writes wait only during that short handshake.
     - ``steer_lines``
   * - DR-5
     - Toggle handshakes saw a false change when one side was reset alone.
     - serious
     - Four-phase level handshakes, ``rst_core_n`` synchronized into ``pclk``, and a commit kept only if its request is still high four cycles after the copy.
     - ``apb_reset``, ``core_reset_read``
   * - DR-6
     - Releasing ``rst_core_n`` with the capture toggle at 1 faked a phase-0 edge, and an asynchronous ``rst_smp_n`` cut a period at an untimed moment.
     - serious
     - The toggle is first loaded without comparing, a free phase counter aligns on the first real change, and the capture registers clear synchronously on ``clk_smp``.
     - ``core_reset``, ``smp_reset``, ``phase_shift``
   * - DR-7
     - One planned SRAM clock lead could not hold at both corners, because buffer delay scales with the corner.
     - serious
     - The skew schedule gives the planned lead and latency per corner.
     - skew schedule script at both corners (routed run)
   * - DR-8
     - The ``clk_smp`` alignment at the transfer registers did not fit the allowed skews.
     - moderate
     - ``clk_smp`` gets its own tree and is delayed at its port so that its mean lands 0.1 ns after the mean of the transfer registers at both corners. The tree stage sets that delay on estimated parasitics, taking back a step that overshoots, and the ECO stage trims it on extracted ones. The transfer registers stay on the ``clk_core`` tree behind the clock gates of the transfer stage, with no branch of their own.
     - clock target script at both corners (routed run): ``clk_smp`` skew, worst pair and the mean offset within 0.15 ns of plan; all pass on R31, the signed-off layout of RTL f2f87fa (skew 0.119 and 0.066 ns, worst pair 0.375 and 0.133 ns, offset 0.215 and 0.070 ns)
   * - DR-9
     - The plan quoted SRAM clock-to-data and address setup below the Liberty figures.
     - moderate
     - The plan quotes 5.46 ns and 0.59 ns from the Liberty.
     - placed timing report of the SRAM read and address paths
   * - R2-1
     - A commit taken just after a line start changed the lanes' steering for the whole line while the reads kept the old one.
     - serious
     - The lanes never read the pending set. They take the steering that the request pass used for the same period, through the per-beam registers of DR-1.
     - ``steer_lines``
   * - R2-2
     - The first periods of a line summed samples from before the line, or power-up SRAM contents, with ``beam_valid`` high and no miss.
     - serious
     - A tap that reaches before the line start (D > 4k) gives a zero term, requests nothing and is no miss.
     - ``workload`` (first line after power-up), ``steer_lines``, gate simulation from random memory
   * - R2-3
     - ``presetn`` during a commit tore the pending set, which held an earlier acknowledged commit.
     - serious
     - The core copies the staging registers into a separate capture set and moves it to the pending set only if the request is still high four cycles later.
     - ``apb_reset``
   * - R2-4
     - The asynchronously asserted output of a reset synchronizer fed ``pready``, ``pslverr`` and the capture clear as data, inside their setup window.
     - serious
     - Such an output passes two more flops without reset in its own domain before it is used as data or as a synchronous clear. No register that ``pclk`` reads as data is cleared by the core reset (A-2).
     - ``apb_reset``, ``core_reset_read``, ``smp_reset`` for the function, and the RTL netlist check ``make reset-use``, which fails when a synchronizer output reaches data through fewer than two flops
   * - R2-5
     - An APB write in the first cycle after ``presetn`` was acknowledged while the register was still in reset.
     - serious
     - ``pready`` is low while the internal ``pclk`` reset is active, and an access whose setup phase passed during reset completes afterwards.
     - ``apb_reset``
   * - R3-1
     - A tap outside the legal range was to be clamped to the range and used, which adds a wrong echo to the beam.
     - moderate
     - Such a tap gives a zero term and counts as a miss.
     - ``range_ends``
   * - R3-2
     - Comparing a tap with its shared window on 8-bit sample addresses aliases: legal taps can lie up to 253 samples apart, so a pair 256 samples away looked inside.
     - serious
     - Comparisons use whole delays relative to the period, which never wrap. Only the SRAM address is taken modulo 256.
     - ``range_ends``, ``workload``
   * - R3-3
     - The arbiter granting and driving the SRAM address in the same cycle put a priority search in front of the macro's address setup.
     - moderate
     - The request pass fixes the grants one cycle before slot 0, so every SRAM address comes from a register.
     - placed timing report of the address paths
   * - R3-4
     - A tap of 17 to 20 quarter samples in column n mod 4 named the window that slot 7 writes only later in the same frame, so it read the window from 64 windows earlier.
     - serious
     - The bank forwards its write word into the window stream for such a shared window, and a spare read of such a pair reads the previous window at offset 4.
     - ``range_ends``, ``steer_lines``
   * - R3-5
     - The placer spread the logic of one bank over both sides of its SRAM. The SRAM blocks Metal1 to Metal4 and the bank channels are open at the spine end only, so a net from the channel of banks 2 and 3 to a cell 166 um away below bank 2 is routed about 1.9 mm around the bank's end (0.397 pF on one load): -5.24 ns of setup on global-route parasitics.
     - serious
     - Fixed by the new floorplan. The banks stand upright in facing pairs whose channels open south, and each channel is a placement region for its pair's bank logic. Run R7 placed every bank flop in its own channel and no other flop there (R2: 349 of bank 3's flops and 447 of bank 7's south of the bank below), and a global-route probe overflowed 1,608 against R2's 10,038.
     - runs R1 to R3 and R7 (placement and global route)
   * - L-1
     - The bank columns left no north-south path over an SRAM, and each channel opened only towards the spine, so every net between a channel and the logic south of the columns ran round a column's end. Global routing on run R2 did not converge at the reserves that detailed routing needs, with nine tenths of its overflow over the SRAMs.
     - serious
     - Banks upright in facing pairs against the north edge, channels open to the south, A's pairs in the west corner and B's in the east, each channel a placement region for its pair's bank logic (implementation plan, section Floorplan). Probe overflow 1,608 against R2's 10,038.
     - runs R6 and R7 (placement and global route)
   * - L-2
     - Run R1 stopped the detailed router after iteration 1 with 68,726 violations, and no antenna round followed, so its DRC, LVS, antenna and slew figures came from an unfinished route.
     - serious
     - The router runs to its own end, followed by up to three rounds of diode repair and rerouting.
     - runs R11d, R13 and R14 (detailed route to no violation; R11d and R14 also to no antenna net after their rounds); R24's ECO stage routes to no violation and no antenna net
   * - L-3
     - On run R1 the worst ``clk_core`` sink was at 2.975 ns against 2.7 ns, unscheduled skew 0.989 ns against 0.6 ns, and six SRAM offsets lay outside 0.15 ns of plan.
     - serious
     - The tree's insertion budget is written into the plan (section Clock tree budget) and the tree is built on the new floorplan, with the SRAM branch along the channel mouths.
     - clock target script on R14's final database: 12 of 13 targets at the slow corner (latest sink 2.756 ns against 2.7 ns, open) and all 13 at the fast one; on R24's final database the same (2.782 ns, open)
   * - L-4
     - Run R1 repaired hold in function mode only, and scan shift missed hold by up to 0.414 ns on 706 endpoints.
     - serious
     - Stage ``3_1_shift_hold`` repairs hold with the shift constraints after the tree.
     - runs R2 and R7 (after the tree); R14 routed: function hold passes, scan shift misses by 0.045 ns on one endpoint; R24 (ECO stage with a scan-shift hold session of its own): hold passes sign-off in both modes at every corner, +0.029 ns
   * - L-5
     - The specification's planned size of 66,000 cells differed from the first estimate of about 33,000, and the tile measured 90,738.
     - minor
     - The plan gives the measured size and its reason (section Main sizes). ``LANES`` stays 32, and the design is neither padded nor cut.
     - ``signoff`` size check
   * - L-6
     - The specification's limits gained the frozen outline as a goal, which the project's configuration repeated.
     - minor
     - The limits file in ``signoff/`` follows the specification's, and the project's own copy of the goal is gone.
     - ``signoff`` lock and goals checks
   * - F-1
     - From a ``clk_core`` pin on the south edge, the farthest register sinks at the north ends of the outer channels lie about 3 mm away, so the 2.7 ns insertion limit needs a buffered rate near 0.08 ns per 100 um, and the SRAM lead adds to the register mean.
     - serious
     - The clock tree's budget per level is planned and measured (section Clock tree budget). The pin stays where the south-edge order puts it.
     - clock target script on R14's final database: 12 of 13 targets at the slow corner (latest sink 2.756 ns against 2.7 ns, open) and all 13 at the fast one; on R24's final database the same (2.782 ns, open)
   * - F-2
     - Run R7's placement still overflowed 1,608 gcells in a three-iteration probe, over the banks, on request-pass nets whose loads lie in several channels.
     - moderate
     - Fixed. Detailed placement splits every net that reaches several channels, with a buffer at the centre of each channel's loads (run R10: probe overflow 1,174). The bank supply vias have one row of cuts and the SRAM's Metal4 band is a block obstruction, which gave global routing the Metal5 tracks across the banks (R11: probe 133 on R10's placement). With 0.3 kept on Metal2, R11's global route ended without overflow.
     - runs R7a (global route), R10 (probe), R11 (global route)
   * - F-3
     - The region fill of 47 to 48 % did not match the channel area between the pin edges (46.0 to 46.5 %).
     - minor
     - The plan states that the region excludes the halo of each pin edge (407.0 um wide, 320,068 um2).
     - plan only
   * - F-4
     - The derivation named a halo that its numbers did not contain, and did not give the gap between the groups.
     - minor
     - The plan gives the width between the pin edges, the halo inside the channel and the 1.04 um between the groups.
     - plan only
   * - A-1
     - A ``COMMIT`` write with ``GO`` set up just after ``rst_core_n`` fell ended OKAY with no wait state, because ``pclk`` sees the core reset two edges late, and the commit never reached the core.
     - serious
     - The write sends the commit while it waits and completes only once the core has kept it, or with ``pslverr`` when the core reset is seen first. An access that waited also takes ``pslverr`` when the core reset ends its wait.
     - ``core_reset_read`` (eight leads of the reset before the write's setup phase)
   * - A-2
     - A ``MISS_COUNT`` or ``CORE_STATUS`` read cut by ``rst_core_n`` after the snapshot acknowledge returned zero with OKAY, because the core reset cleared the snapshot while ``pclk`` could still load ``prdata`` from it (the R2-4 pattern on another path).
     - serious
     - The snapshot registers have no reset and hold what was loaded before the acknowledge.
     - ``core_reset_read`` (41 reads, the reset 42 to 202 ns into the read)
   * - A-3
     - The clock-target check never compared the ``clk_smp`` offset with its plan, and the tree's delay loop stopped on the slow corner's estimate alone (R24: -0.014 and -0.030 ns against a plan of +0.10 ns).
     - moderate
     - The check compares the mean offset with its plan at each corner, the tree stage aims at both corners and the ECO stage trims the offset on extracted parasitics (DR-8).
     - clock target script at both corners (routed run): on R31 the offset is 0.215 ns slow and 0.070 ns fast, within 0.15 ns of plan at both; its failure demonstration fails the offset before the tree (``make clock-targets-fail-demo``)
