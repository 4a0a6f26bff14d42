Top clock tree 1
================

Stage ``5_cts`` of the top flow (flow/top/cts.tcl, 4 threads, 22 minutes),
run on the placed top of top-place-1 with the abstract and timing views of
the routed slice before its ECO.

The clk tree is the project's own trunk up the spine to the eight slice
clock pins, a binary split at the middle of the die, the two column halves
and each row of slices. The tree builder then balances the top's registers
below the trunk's middle. Delay buffers at the register roots bring the
top's registers level with the slices' registers, which lie the slice's own
insertion delay (281.7 ps at SS, 171.3 ps at FF) behind the slice pins. The
aclk tree is delayed at its root to the 1,040 clk registers that exchange
data with the register block.

=================================  ==================  ==================
Figure                             SS                  FF
=================================  ==================  ==================
clk at the slice pins              450.4 to 450.7 ps   286.3 to 286.6 ps
Slice registers, top registers     732.2, 723.6 ps     457.8, 447.2 ps
aclk registers, clk partners       731.0, 735.3 ps     456.4, 456.2 ps
Port registers from the mean       +37.6 ps worst      +31.6 ps worst
Setup WNS, TNS after the tree      -122.2, -130.1 ps   +253.3 ps
Hold WNS after the tree            -98.2 ps            -70.1 ps
Setup WNS, TNS after repair        -170.5, -1401.4 ps  +152.9 ps
Hold WNS after repair              +25.2 ps            -0.6 ps
=================================  ==================  ==================

The tree meets its own aims: the slice pins lie within 0.5 ps of each
other and the port registers within the 47.2 ps sign-off window. Timing
does not. Hold repair added 1,383 cells, and the setup misses after it are
input ports into the top's port registers (raster_data into
u_raster_port.skid_data, AXI write data and strobes, scan_in), 11 paths in
the report. The worst, raster_data[3], carries four hold cells of 63 to 135
ps each at SS. The input budgets count from a reference register at the
mean arrival, and OpenSTA gives such a path no clock reconvergence credit
against its capture register. The 5% derate therefore acts on the whole
latency of about 725 ps at SS on both sides, about 70 ps at SS and 45 ps at
FF, and the hold padding that FF then needs costs two to three times as
much at SS.

Open, to be judged at this stage before routing: smaller hold padding at
SS (cell choice, padding at the register rather than at the port, no
shared fan-out), port registers clocked early within the window where that
earns hold margin, and a shorter clock latency at the top.

A global route of this database was started for a first full pass of the
top (flow/top/route.tcl, 6 threads). Its first pass left overflow, and the
router was still in its extra iterations an hour later.

That global route was stopped at extra iteration 39 of 50, after about an
hour and three quarters, with overflow left. No congestion report was
written, so the cause is not yet read from a map.
