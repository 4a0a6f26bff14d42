Jejunum-SMM design review
=========================

The plan was reviewed before design work by readers who had no part in it
and who worked from the requirements and the plan alone. They reported only
faults that they could show with a failing case. Rows 1 to 8 come from that
review and rows 9 to 11 from a second review of the fixed plan. Rows 12 and
13 were found while the sizes and budgets of the specification were derived.
Row 14 was found at the top's first global route, and its fix was reviewed
in the same way by a reader with no part in it, who reported row 15. Row 16
was found at the top's global route after its clock tree, and its review
reported row 17. Row 18 was found at the top's sign-off.
The fixes are part of the Jejunum-SMM specification and Jejunum-SMM
interface.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Retired and killed counts were kept on ``aclk``, which sees every
       second ``clk`` cycle. A slice retiring four quads a cycle for 1,000
       cycles counted 2,000 instead of 4,000, and a one-cycle error pulse
       was missed at one phase.
     - serious
     - Counts and sticky error bits are kept on ``clk`` in ``smm_counters``,
       and ``smm_regs`` reads them over related-clock paths.
     - bench runs ``kill`` (four quads a cycle counted exactly, kill enable
       low and high) and ``duplicate`` (an error on each ``clk`` phase)
   * - 2
     - Port clock gates were enabled by ``export_valid`` or ``retire_ready``
       alone. Below four lanes a second export offered in the second cycle
       of the first overwrote X0. The retire output could not load while
       ready was low, and a depth-test unit that waits for valid deadlocked.
     - serious
     - Export bank enabled by valid and ready, retire output bank by ready
       or not valid, skid entry only while full and not ready. The bus
       station bank is enabled by the incoming valid. The gates are in the
       RTL.
     - bench runs ``export_held``, ``retire_stall`` (a depth-test unit that
       raises ready only after valid) and ``writeback`` (isolated beats)
   * - 3
     - At two or three lanes the latency was 9 cycles (second half written
       at edge 5, read at 6, retire output in two halves at 7 and 8), over
       the limit of 8.
     - serious
     - Retire stays four lanes wide at every size, and the column-2 read
       capture register was removed. The latency is 7 at four lanes and 8
       below.
     - bench run ``workload`` (latency figure 7), ``make lanes`` (a build at
       two quad lanes, latency 8 with the row at the head)
   * - 4
     - A duplicate export one to three cycles behind the first passed the
       done check while the first was still in the merge pipeline. Its write
       met the retire read of the row, and a stale done bit let the reused
       row retire early with wrong data.
     - serious
     - Each row has a claimed bit, set as the export leaves X0 and checked in
       X0. Allocation clears claimed, done and live.
     - bench run ``duplicate``, ``make model`` (pipeline model with
       duplicates)
   * - 5
     - Resets were asserted asynchronously into synchronous-reset registers.
       An AXI reset in mid-traffic near an ``aclk`` edge could leave the 65
       setting bits part old and part reset, or metastable.
     - serious
     - Both resets are asserted and released through a two-stage
       synchronizer of plain flops. ``test_mode`` was dropped.
     - bench runs ``core_reset`` and ``axi_reset``, the sign-off crossings
       check
   * - 6
     - Nine data macros in two columns gave a column of five, 5 x 33.6 =
       168 um, over the slice height of 163 um.
     - minor
     - Columns 1 and 2 hold the eight depth macros, and column 3 holds
       coverage, descriptor and mask.
     - placed slice, ``flow/check_floorplan.py``
   * - 7
     - The top cannot be 15,000 placed cells, because the port buffers alone
       are about 11,600 and the flops about 3,600.
     - minor
     - The top is planned at about 18,000 placed cells, tap cells not
       counted. The estimate of 15,000 stays the basis of the cell limit.
     - cell counts at first synthesis and placement in ``runs/``. The first
       top placement gave 30,405 cells, over the plan's count, because of
       the second spine station of row 13 and the inverter that every
       ASAP7 scan flop needs
   * - 8
     - Export and retire slice budgets of 0.40 ns left about 20 ps for the
       top's port buffer and wire, which take 40 to 55 ps at the slow
       corner. The hop from the distributor to the farthest spine station
       was about 620 um.
     - minor
     - Export and retire budgets are 0.45 ns. Slices 2, 3, 6 and 7 got a
       mid-spine station, since replaced as in row 13.
     - flat timing at the slow corner through the port buffers and along
       the spine, rebudget record
   * - 9
     - A core could export before its row was allocated. The export was
       dropped, the row never became done, and retire waited at it for ever,
       which stopped the slice and its credits.
     - serious
     - ``export_alloc`` pulses once per allocated row, in row order, and a
       core exports a half-warp only after the pulse of its row.
     - bench run ``duplicate``, ``make model`` (message model)
   * - 10
     - With kill enable low the merged mask of a discarded quad was not
       defined, and a discarded quad could reach the depth-test unit with
       samples set.
     - serious
     - The merged mask is zero when the discard bit is set, whatever kill
       enable is.
     - bench runs ``kill`` and ``workload`` (discarded quads in the
       reference model's vectors, kill enable low and high)
   * - 11
     - The writeback bus has no ready signal and cannot refuse beats. What
       its stations do in a core reset was not stated, and a station held in
       reset drops the beats sent meanwhile.
     - serious
     - The stations have no reset and forward during a core reset. At
       power-up ``rst_n`` and ``wb_in_valid`` are held low for six cycles,
       which flushes the six stages.
     - bench runs ``writeback`` and ``core_reset``
   * - 12
     - Writeback slice budgets of 0.48 ns in and out sum to 0.96 ns, which
       covers the period less uncertainty (0.915 ns) with 45 ps for the
       channel and the skew between neighbouring slices. The skew target
       allows 100 ps, so two slices that each pass their own checks could
       fail flat across a channel.
     - minor
     - The budgets are 0.52 ns in and out, which cover 0.915 + 0.005 +
       0.100 = 1.020 ns and leave each slice 0.395 ns on each half.
     - flat timing at the slow corner (setup) and fast corner (hold) across
       each channel, rebudget record
   * - 13
     - With one mid-spine station for slices 2, 3, 6 and 7 only, those
       slices had one more cycle of reset depth, credit and settings latency
       than the others. The settings from the north strip to slices 0 and 4
       still crossed about 610 um in one hop.
     - minor
     - Every slice has two stations, the far one at mid-spine, which gives
       equal latency and hops under about 350 um from either end of the
       spine, at the cost of about 800 more flops in the top. The eight
       far stations were later merged into one, as in row 14.
     - flat timing along the spine, bench runs ``core_reset`` and
       ``settings``, cell counts in ``runs/``
   * - 14
     - The eight far stations at mid-spine each registered the same
       allocate payload, settings and reset, and sent 8 x 194 bits up and
       down the 30 um spine to the near stations. The top's global route
       after its clock tree overflowed by 37,376, 71% of it in gcells of no
       capacity over slices 1, 2, 5 and 6 beside the spine at mid-height.
     - serious
     - One mid station (``smm_spine_station`` with eight message lanes)
       registers the payload, settings and reset once and the valid, credit
       and statistics bits once a slice. The cycle behaviour at every port
       is unchanged, and the spine loses 1,358 flops.
     - global route of the placed top, bench (all runs), cell counts in
       ``runs/``
   * - 15
     - The mid station's region spanned the whole spine, so the clock
       trunk's middle buffer at the spine centre would have been pushed
       about 9 um off the branch point between the south and north halves
       of the trunk.
     - minor
     - The region leaves a 1 um column free at the spine centre, as the
       near stations' regions do.
     - placement of the trunk buffers in the top's clock tree stage, clock
       skew through the hierarchy
   * - 16
     - With the mid station in place, global route after the clock tree
       still overflowed by 2,711, 89% in the north strip, where the placer
       had put the counters (307 um2, whose 520 count bits feed the read
       multiplexer) beside the register block.
     - serious
     - The distributor and the counters take halves of the spine's ends,
       the other halves stay free for clock and repair buffers, the reset
       synchronizers go to their clocks' strips and the control reset delay
       to the mid station.
     - global route and detailed route of the top (no overflow, no marker),
       region check in every top stage
   * - 17
     - From mid-spine, the control reset register drives about 603 reset
       loads at both ends of the die, 338 to 388 um away. The routed top
       has 47 of the counters' reset pins at 0.335 ns against the 0.32 ns
       slew limit at FF.
     - serious
     - Fixed in the flow. The clock tree stage takes every net above 32
       loads, counted through its buffers, and rebuilds it as a tree: one
       BUFx4f for each group of at most 20 nearby loads, then one BUFx6f
       for each group of at most 8, until the net drives 8 or fewer. The
       control reset became two levels over 592 loads. The stock repair
       against the fanout limit had made chains of BUFx2 buffers with 32
       loads each, about 420 ps deep, which missed setup by 30.5 ps in one
       build and passed in another. The delay cells stay out of those
       repairs.
     - sign-off electrical group, flat timing of the reset paths, bench run
       ``core_reset``
   * - 18
     - The scan ports stand on the north edge, and each top chain passes
       north-strip flops before slice k's first scan input, which the RTL
       connects straight to ``scan_in[k]``. Sign-off's equiv and rtl
       checks find that slice input changed on all eight instances. Fed
       straight from the port in a development build, the 600 um run to
       slice 0 missed setup in functional mode by 287 ps against the port's
       472 ps input budget, since the slice's timing view keeps a setup arc
       on that pin whatever ``scan_en`` holds.
     - minor
     - Fixed. Each chain enters its slice straight from its scan input, as
       the RTL connects it, and the north strip's flops close the chains.
       The functional mode drops the setup check from ``scan_in[0]`` to
       ``scan_in[7]``, and ``make scan-inputs`` checks in both routed
       netlists that those inputs reach only scan inputs of flops whose
       enable is ``scan_en``.
     - sign-off equiv and rtl groups of the top, ``make scan-inputs``,
       scan shift through the top's chains
