Jejunum-SMM specification
=========================

Jejunum-SMM merges the sample-mask exports of the eight shader cores of a
mobile GPU fragment backend back into primitive order. The rasterizer sends
one half-warp (four quads) per cycle in primitive order. The block stores its
coverage in the slice that serves the tile's shader core, takes the core's
exports out of order, merges each exported mask with the coverage, clamps the
depths and passes the rows to the core's depth-test unit in allocation order.
It also carries the 512-bit tile-writeback bus from the tile buffer to the L2.

The block is built in ASAP7 at 1.06 GHz as two levels. ``smm_slice`` is a
hardened partition placed eight times (``u_slice0`` to ``u_slice7``), and
slice k serves shader core k. ``smm_top`` holds the spine between the two
columns of slices, with the raster port, the tile distributor, the spine
stations, the register block, the counters and the end stations of the
writeback bus. Ports, payload layouts, the register map, reset cycles and the
outcome of colliding requests are given in Jejunum-SMM interface and are not
repeated here.

Clocks, resets and modes
------------------------

=========  ========  ==========================================================
Clock      Period    Use
=========  ========  ==========================================================
``clk``    0.943 ns  every slice register and every top register outside the
                     register block
``aclk``   1.886 ns  the AXI4-Lite register block (``smm_regs``)
=========  ========  ==========================================================

``aclk`` is ``clk`` divided by two outside the block, with its rising edges
aligned to alternate ``clk`` edges. It enters on a port of its own, and the
AXI ports are timed against it. The two clocks are timed as related clocks.
The two trees are separate, and the ``aclk`` tree is delayed at its root to
match the ``clk`` insertion delay at the register block within the skew
target.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each
passes through a two-stage synchronizer of flops without reset in the top
for assertion as well as release, because every register has a synchronous reset
or none. ASAP7 scan flops have no asynchronous reset. The synchronized core
reset reaches all eight slices and the top's ``clk`` logic through the same
number of registers, and they enter and leave reset at the same edge. A
core reset alone keeps the settings, and an AXI reset alone restores them
while traffic continues. No port accepts a transfer while the logic behind it
is in reset. The cycle counts are given in Jejunum-SMM interface.

Mode ``func`` runs both clocks at speed with ``scan_en`` low. Mode ``shift``
runs both clocks at 10 ns (100 MHz) with ``scan_en`` high, and ``scan_en``
drives the test enable of every clock gate. The ``shift`` mode's constraints
leave ``scan_en`` free, so that its change between shift and capture is
timed at the shift period, from the port to every scan flop and clock gate.

Slice
-----

A slice holds a row table of 128 rows, one for each half-warp of its 64 warp
slots. The row of slot s, half h is 2s+h.

==================  =========================================================
Unit                Function
==================  =========================================================
``smm_alloc``       writes coverage and descriptor at the allocation pointer,
                    marks the row allocated, pulses ``export_alloc``
``smm_merge``       checks and claims the row, merges masks, clamps depths,
                    writes the data memories, sets done and live
``smm_retire``      walks rows in allocation order, skips rows with no live
                    quad, drives the retire port through a two-entry skid
                    buffer, owes one credit for each row that leaves
``smm_row_table``   the state bits of the 128 rows
``smm_wb_station``  one 256-bit register stage of the writeback bus
==================  =========================================================

Row table
~~~~~~~~~

=============  ======================  =======================================
Bit            Set by                  Cleared by
=============  ======================  =======================================
allocated      ``smm_alloc``           ``smm_retire`` when the row is sent or
                                       skipped
claimed        ``smm_merge`` (X0)      ``smm_alloc``
done           ``smm_merge`` (write)   ``smm_alloc``, and ``smm_retire``
                                       when the row is read or skipped
live[3:0]      ``smm_merge`` (write)   ``smm_alloc``
=============  ======================  =======================================

A shader core may export a half-warp only after the ``export_alloc`` pulse
of its row. Because the claimed bit is set as an export leaves X0 and checked
in X0, a duplicate still behind the first one in the merge pipeline is
dropped as well. The distributor starts each slice at zero credits, and the
slice returns 128 credits after reset and one for each row that leaves. The
allocate port needs no stall.

Merge rules
~~~~~~~~~~~

The merged mask of quad q is zero when its discard bit is set, and otherwise
coverage AND the exported mask, whatever kill enable is. Kill enable decides
only whether a quad with a zero merged mask is marked killed, and with it
whether a row of four killed quads is skipped. live[q] is the inverse of
killed. A killed lane is sent with all bits zero. The clamp compares the
32-bit patterns with the totalOrder predicate as given under Export and merge
in Jejunum-SMM interface, which also says which cycle's settings apply.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

=====  ====  =================================================================
Stage  Edge  Action
=====  ====  =================================================================
X0     0     export registered at the port, row checked
X1     1     row claimed, ``u_cov_ram`` read issued, clamp compares registered
X2     2     merged masks, killed bits and clamped depths registered
X3     3     write data registered beside each macro column
W      4     data memories written, done and live set
R      5     head row found done, data and descriptor reads issued
O      6     read data lane-masked into the 688-bit output register
T      7     transfer to the depth-test unit with ``retire_ready`` high
=====  ====  =================================================================

The limit is 8 cycles from the export transfer to the retire transfer when
the row is at the head of the order. The table gives 7 at four lanes. Below
four lanes the second half is written at edge 5 and the transfer is at edge
8, with no cycle to spare. A row is read only in the cycle after its last
write, so no read meets a write of the same row.

Memories
~~~~~~~~

The eleven memories are ``fakeregfile_128x64`` two-port macros behind the
wrapper ``smm_ram_2p``, each addressed by row. Each has one writer and one
reader, and no port is shared.

====================  =============  ==============  ============================
Instance              Written by     Read by         Word at row 2s+h
====================  =============  ==============  ============================
``u_cov_ram``         ``smm_alloc``  ``smm_merge``   coverage of quad q in
                                                     16q+15:16q
``u_desc_ram``        ``smm_alloc``  ``smm_retire``  primitive sequence in 15:0,
                                                     quad q position in
                                                     27+12q:16+12q
``u_data_ram0``       ``smm_merge``  ``smm_retire``  merged mask of quad q in
                                                     16q+15:16q
``u_data_ram<1+2q>``  ``smm_merge``  ``smm_retire``  depths of pixels 0 (31:0)
                                                     and 1 of quad q
``u_data_ram<2+2q>``  ``smm_merge``  ``smm_retire``  depths of pixels 2 (31:0)
                                                     and 3 of quad q
====================  =============  ==============  ============================

The coverage and descriptor words are the allocate payload's bits 63:0 and
127:64 unchanged. The kit's simulation model of this macro is wrong, and the
project models it in ``sim/``. The macro's Liberty view is typical only and
carries a 10% derate, and timing figures through it are estimates.

Clock gates
~~~~~~~~~~~

=====================  =====  ================================================
Bank                   Flops  Enable
=====================  =====  ================================================
export port (X0)       593    ``export_valid`` and ``export_ready``
retire output          688    ``retire_ready`` or not ``retire_valid``
retire skid entry      688    output register full and ``retire_ready`` low
writeback station      256    the incoming ``wb_in_valid``
=====================  =====  ================================================

``export_valid`` and ``retire_ready`` arrive late in the cycle, so they
enable clock gates instead of driving hundreds of multiplexer selects. The
gates are in the RTL, behind the clock-gate wrapper.

Quad lanes
~~~~~~~~~~

The parameter ``QUAD_LANES`` (planned 4, accepted 2 to 4) sets how many quads
the clamp and merge datapaths handle per cycle. Below 4 an export takes two
cycles. The first handles quads 0 to ``QUAD_LANES``-1 and the second the rest.
Each depth macro is written in the cycle of its quad, and ``u_data_ram0`` is
written in both cycles with its write mask. Done is set with the second
write. Retire stays four lanes wide at every size, because one read returns
the whole row. At 2 lanes a slice takes at most one export every two cycles.

Top
---

=======================  ======================================================
Unit                     Function
=======================  ======================================================
``smm_raster_port``      raster stream register with a skid buffer, which
                         lets ``raster_ready`` leave a register
``smm_distributor``      steers each beat to slice (column + 2 x row) mod 8,
                         keeps a credit counter per slice, stalls on no credit
``smm_spine_station``    one register stage of allocate, credit, settings,
                         statistics and core reset, with message bits for
                         one slice or for all eight
``smm_regs``             AXI4-Lite slave on ``aclk`` holding the settings
``smm_counters``         counts and sticky error bits of the slices, on ``clk``
``smm_wb_top_station``   512-bit south and north ends of the writeback bus
=======================  ======================================================

The settings reach each slice through its two spine stations. The counters
add ``stat_retired``, ``stat_killed`` and ``stat_error`` at each ``clk`` edge,
because a count on ``aclk`` would miss alternate cycles, and
``smm_regs`` reads them over related-clock paths.

Spine stations
~~~~~~~~~~~~~~

Every path between the top's south or north logic and slice k passes exactly
two stations: ``u_spine_mid`` at mid-spine, which serves all eight slices,
and ``u_spine_near<k>`` beside the spine edge of slice k. The mid station
registers the allocate payload, the settings and the core reset once, and
the valid, credit and statistics bits once a slice. All slices therefore see
the same reset depth, credit loop and configuration latency, and no hop is
longer than about 350 um from either end of the spine. A credit returned
after edge c allows an allocation written at edge c+8, far below the 128
rows.

Writeback bus
~~~~~~~~~~~~~

The bus has six register stages from ``wb_in`` to ``wb_out``: the south top
station, the four slice stations of a column and the north top station. Each
column carries one 256-bit half with its own valid bit. The data bank of each
station loads only when the incoming valid bit is high. The bus has no ready
signal, so the stations have no reset and keep forwarding during a core reset.
At power-up ``rst_n`` and ``wb_in_valid`` are held low for at least six
``clk`` cycles, which flushes the unknown valid bits from all six stages.

Scan chains
~~~~~~~~~~~

Each slice has four chains on ``clk``. Top chain k (0 to 7) enters slice k
straight from ``scan_in[k]``, as the RTL connects it, runs through the
slice's four chains in series and then through a share of the top's ``clk``
flops, those of the north strip last. In the ``func`` mode the slice's first
scan input reaches only scan inputs of flops whose enable is ``scan_en``, so
the setup check from ``scan_in[0]`` to ``scan_in[7]`` is dropped there, and
``make scan-inputs`` checks both netlists for that. Chain 8 holds the ``aclk`` flops of the register
block. Chains never mix ``clk`` and ``aclk`` registers and never end on a
synchronizer stage. Scan flops are swapped in and stitched after global
placement.

Floorplan
---------

Slice
~~~~~

As drawn (R0) the outer edge is on the west. From the outer edge inwards the
slice holds a strip of export and retire port registers, the clamp, merge and
retire datapath, and three macro columns. Column 1 holds ``u_data_ram1`` to
``u_data_ram4`` and column 2 ``u_data_ram5`` to ``u_data_ram8``, with their
pins facing west. Column 1 faces the datapath and column 2 faces a 10 um
channel that holds its X3 registers. Column 3, at the spine side, holds
``u_cov_ram`` and ``u_desc_ram`` mirrored to face the allocate logic at the
spine edge, and ``u_data_ram0`` facing west into a second 10 um channel. Read
data goes straight to the output register at the outer edge.

Macros keep R0, MY, MX or R180, because their pins are M4 shapes on one side.
Their positions within the columns are found by the project's
sequence-pair or B*-tree placer on the fixed outline, with the HPWL of macro
pins to their datapath registers as the cost ("Are Floorplan Representations
Important in Digital Design?", H. H. Chan, S. N. Adya and I. L. Markov).

The writeback bus crosses the slice vertically on M5 over column 2 and its
channel, with its station at mid-height. Merge and retire data cross it
horizontally on M6. Export and retire pins are on the outer edge, allocate,
configuration, statistics, reset, clock and scan on the spine edge, the bus
input on the south edge and its output on the north. The clock pin is at
mid-height on the spine edge. The slice uses M1 to M6. Power is M1 rails, M5
vertical and M6 horizontal straps, and M5 straps across each macro to reach
its M4 supply pins. The slice's supply pins are its M6 straps.

Top
~~~

West to east the die holds a 5 um strip of port buffers, the west column
(slices 0 to 3, R0), the 30 um spine, the east column (slices 4 to 7, MY) and
another 5 um strip. South to north it holds a 14 um strip for the south
station, raster port and core reset synchronizer, four rows of slices
numbered from the south with 10 um channels (12 um at most), and a 14 um
strip for the north station, register block, AXI reset synchronizer, and the
AXI and scan ports. The distributor takes the west half of the spine between
the south strip and the near stations of slices 0 and 4, and the counters
take the east half between the near stations of slices 3 and 7 and the north
strip, because in the strips they overflowed the routing. The mid station
and the top's control reset delay sit across the spine at mid-height. Each
top port has a buffer in the top, including those that lead straight to a
slice.

The ``clk`` trunk runs up the spine and reaches each slice's clock pin early
by the slice's own insertion delay. Its runs below the middle of the die are
buffered every 45 um on double-spaced wires, so that the router's choice of
layer moves a slice pin by little. The top's registers take the trunk at the
nearest of five taps (each slice row and the middle), each band behind a tree
of its own and a chain of delay buffers that puts its mean arrival on that of
the slices' registers (the slice pins' arrival plus the mean register latency
that the slice's views step writes). Each clock gate has a root and chain of its own, since
the tree builder does not balance a gated branch against the rest.

Top signals use up to M7. M7 pairs about 5 um apart over the slices join
their M6 supply pins, with a pair astride each slice's middle line. M8 straps
2 um wide carry power at a 6 um pitch per pair. On M9 each bump column is a
band of six 2 um straps (the layer's widest), and the bands alternate rails
20 um apart. A bump pad is 19 um square, on a 40 um grid per rail, with one
pin on each strap under it, and is declared as feed points where the rail's
M8 straps pass under it.

Sizes and margins
-----------------

Slice outline
~~~~~~~~~~~~~

One macro is 8.36 x 33.6 um = 280.9 um2, so eleven take 3,090 um2. The
standard cells are estimated at 3,200 um2 (about 5,200 scan flops and 9,000
gates before repair). At 53% utilization the core needs (3,200 + 3,090) /
0.53 = 11,870 um2. At 1:2.2 the width is sqrt(11,870 / 2.2) = 73.5 um, rounded
to 74 um, and the height is 2.2 x 74 = 163 um. The outline of 74 x 163 um is
12,062 um2. It is set again from the first placement and fixed at RTL freeze.

A column of four macros is 4 x 33.6 = 134.4 um, which leaves 28.6 um of the
163 um for halos and spacing. A column of five would be 168 um. Across the
slice the three columns take 3 x 8.36 = 25.1 um and the two channels 20 um,
leaving about 29 um for the port strip, the datapath and the allocate logic.

The outer edge carries 1,285 signal pins (595 export and 690 retire). The
163 um edge has 3,395 M4 tracks at 48 nm, of which the pins take 38%. Each
bus edge carries 257 pins. Column 2 and its channel span 18.4 um, or 383 M5
tracks, and the bus takes two thirds of them, leaving a third for the M5
straps over column 2.

Top die
~~~~~~~

The width is 5 + 74 + 30 + 74 + 5 = 188 um and the height 14 + 4 x 163 +
3 x 10 + 14 = 710 um. The slice rows start at 14, 187, 360 and 533 um, so
their clock pins lie at 95.5, 268.5, 441.5 and 614.5 um. The mid station
(355 um) is 348 um from either end strip and at most 265 um from a near
station. Slices cover 8 x 12,062 = 96,500 um2, or 72% of the 133,480 um2
die.

Port budgets
~~~~~~~~~~~~

The top's port budgets are the requirements'. One slice constraint set serves
all eight instances, mirrored ones included, with budgets measured from the
mean clock arrival at the port registers. The first cut below was rebudgeted
once from flat timing with extracted parasitics across both levels.

==============================================  =====  ======  =======================
Slice ports                                     Input  Output  Reason
==============================================  =====  ======  =======================
``export_*``, ``retire_*``                      0.45   0.45    0.377 ns outside the
                                                               block and 40 to 55 ps
                                                               of top buffer and wire
``alloc_*``, ``cfg_*``, ``rst_n``, ``stat_*``   0.35   0.35    near spine station
``wb_in_*``, ``wb_out_*``                       0.52   0.52    derived below
==============================================  =====  ======  =======================

Between two neighbouring slices, the output delay O of one station and the
input delay I of the next are the time that each slice leaves to the other.
A slice may use T - U - O on its output half and T - U - I on its input half.
The two halves, the channel wire w and the skew s between the two slices must
fit in one period less the uncertainty, so the pair must cover it::

    I + O >= T - U + w + s

With T - U = 0.943 - 0.028 = 0.915 ns, a pair of 0.48 + 0.48 = 0.96 ns would
leave 45 ps for w and s. The 10 to 12 um of channel takes about 5 ps, and that
pair holds only for a neighbour skew up to 40 ps, while the skew target allows
100 ps. The budgets are set to 0.52 ns each, because 1.04 ns covers
0.915 + 0.005 + 0.100 = 1.020 ns with 20 ps to spare. Each half then keeps
0.395 ns for one clock-to-output or input path across half a slice
(81.5 um). A pair below 0.915 ns, such as 0.45 + 0.45, would fail flat even
with no wire and no skew. Neither slice's check covers hold across the
channel, which is checked flat at the fast corner.

The hold budgets (``-min``) of the first cut were 0 on every port. Flat
timing of the first routed pair (run flat-timing-2) then missed hold at FF
by up to 8.5 ps on ``retire_ready`` and 5.1 ps on ``export_*``. On the
worst path, slice 6's retire skid register is clocked 55 ps after the
register that the top's input budget refers to, and the early and late
derates act on the whole clock path from the die's clock port, which the
slice's own run does not see. The rebudget set the hold budget of
``export_valid``, ``export_data`` and ``retire_ready`` to -20 ps, so the
slice adds that much delay behind them. Every other budget stayed as in the
table. The run record "Slice constraint rebudget" lists each port's budget
before and after and each instance's worst boundary slack.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply per rail, shared as 1.0% inside the slice and
2.0% in the top, because the drops of the two levels add. The drop is checked
at the typical corner (0.7 V), which gives 7 mV for the slice and 14 mV for
the top. Each SRAM is drawn at 2.5 mW, so the macros of a slice take 27.5 mW,
or 39 mA. With the standard cells estimated at 12 mW until the workload gives
their activity, a slice draws about 57 mA, and the slice grid must stay below
an effective 7 mV / 57 mA = 0.12 ohm from its M6 pins to the farthest pin.
Sign-off power of the first routed top was 828 mW (run top-signoff-2), or
1.18 A, about 6 W/mm2. The die holds 90 VDD and 72 VSS bump pads, so a VDD
pad feeds about 13 mA. At that density the grid from the pads to the slice
pins takes most of the top's share, which sets the M7 pairs over each
slice's middle and the full V7 arrays.

Cells, threshold voltage and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============  ===========  =======  ======  ============================
Level            Estimate     Placed   Limit   Synthesized netlist at most
===============  ===========  =======  ======  ============================
``smm_slice``    27,000       22,308   54,000  81,000
``smm_top``      15,000       25,923   30,000  45,000
whole            231,000      204,387
===============  ===========  =======  ======  ============================

The estimates are the requirements', made before the RTL, and the limits
stay as they were set from them. The placed counts leave out tap cells and
the SRAMs (eleven in each slice, 88 in all). Both come from the place
stages of closure-2 (run record "Closure runs").

The slice is built at ``QUAD_LANES`` = 4, the largest that the requirements
accept, and places 5,367 flops, 10,888 gates, 3,351 inverters, 11 clock
gates, 12 tie cells and 2,679 buffers, of which 1,041 are port buffers. It
is 17% below the estimate, and nothing is added to reach it. The top places
more than its estimate because 13,457 of its cells are repair buffers. Of
those, 11,566 are the buffers at its own 5,478 inputs and 6,088 outputs,
as the plan foresaw, and about 2,000 are repeaters on long wires over the
723 um die. Its 4,103 flops include the 1,890 of the spine stations. The whole design
places about 204,400 cells against the requirements' 231,000.

SLVT cells are at
most 28% of the cells at each level and in all. The clock skew is at most
100 ps through the hierarchy, measured flat by a project script.

Closure margins
~~~~~~~~~~~~~~~

Sign-off allows nothing below zero, but a build made again from the same
scripts on another machine does not land on the same figures until the flow
is shown to repeat exactly (the run record "Closure runs" says how far it
does). The two clean builds of the slice so far, slice build 7 and slice
build 8, parted by 9.7 ps of setup at SS (+34.3 and +24.6 ps), 5.4 ps of
hold (+6.0 and +0.56 ps) and 13.1 ps of register clock slew at TT (44.7 and
57.8 ps); the top's figures moved with the slice's (setup +35.0 and
+24.5 ps, hold +9.5 and +9.7 ps). Each level's ECO stage therefore ends by
checking its own last extraction, the one that sign-off reads, and fails
when a margin is not met:

==========================================  ===========  ===================
Figure, in both modes                       Margin       From
==========================================  ===========  ===================
Setup slack at SS                           +10 ps       setup spread 9.7 ps
Hold slack at SS and at FF                  +5 ps        hold spread 5.4 ps
Register clock slew at TT                   57 ps or     3 ps under the
                                            less         60 ps limit
==========================================  ===========  ===================

The clock slew margin is smaller than the spread between the two builds:
that spread came from one leaf buffer of slice build 8 whose flops lay up to
68 um away along a macro column, and the clock tree now splits such leaves
(a leaf of flops with a load more than 45 um from its buffer), which removes
the cause rather than covering it with margin. The flat run of both levels
is held to the same setup and hold margins. The margins are checked by
``flow/common/margins.tcl``, one corner a session with the extraction
loaded before the constraints, as sign-off times them: the port budgets
refer to the register nearest the mean clock arrival, which the
constraints pick from the parasitics present when they are read. Its first
run, on the extraction of slice build 8, failed the hold margin at SS
(+0.8 ps) and the clock slew margin (57.8 ps).

The top's flow times the slices through their late and early Liberty
views (see Timing views below), and its port budgets count from the
top's own registers, while flat timing counts from the register nearest
the mean of all, most of them the slices'. Measured on closure-17's top
(``tests/boundary_views.py``, the closure run's ``boundary-allowance``
step), hold at the slice pins read at most 6.6 ps better than flat timing
of the same netlists on paths into a slice (``u_slice6/export_data[26]``,
``func`` at SS; 4.7 ps at FF), the reference registers' early arrival
lying 7.7 ps apart at SS (695.5 against 687.8 ps), and at most 8.6 ps on
paths that a slice launches (``u_slice3/wb_out_data[157]``, at SS). The
top therefore pads and judges
every path into a slice input pin, and every path that a slice launches
(judged at the slice's clock pin), to its own margin plus an allowance of
9 ps (the largest gap, rounded up): its ECO stage fails when such a path
has under +14 ps of hold at SS or FF, and ``make boundary-views`` and the
closure run's ``boundary-allowance`` step fail where the gap exceeds the
allowance. The gap follows the balance of the top's registers against
the slices': the top's clock tree stage balances them to the slices' mean
register latency, which the slice's views step writes.

Input port budgets count from the register nearest the mean clock arrival,
and the top alone leaves the slices' registers out of that mean, which flat
timing takes in. On closure-8 the top's reference register came 4.6 ps
later at FF than flat timing's, and hold from ``wb_in_valid[0]`` read
+7.07 ps at the top against +3.18 ps flat, under the +5 ps margin. The sign
and size of that offset follow the balance of the top's tree against the
slices' (the top's registers sat 15.5 ps before the slices' at FF on
closure-6 and 2.0 ps on closure-8), so every other path from an input port
is padded and judged with an allowance of 8 ps: the ECO stage fails when
such a path has under +13 ps of hold. On closure-8's top that check fails
at +7.1 ps (``func`` at FF). Where the port's net has no setup room for a
pad (``wb_in_valid[0]`` also feeds a clock gate's enable, 44.3 ps of setup
slack at SS), the register short of hold is padded at its own pin.

Timing views
~~~~~~~~~~~~

Each level is handed off with a late and an early Liberty view at SS, TT
and FF. Both are OpenROAD's timing model of the ``func`` constraints,
rewritten by flow/common/views.tcl with the constraints' derates and
driving cell (less the driver's own delay), the SDC's load counted once,
and the clock tree paths as the whole insertion delay with the driver's
slew. Each setup and hold arc is a table over the slew at the data pin,
from 5 to 320 ps. The model's own arcs are scalars found at one slew, and
a slice input behind a long top wire, where the slew is far above that of
the SDC's ``BUFx2``, then read setup up to 87 ps better than flat timing
(``alloc_data[126]``, whose first cell is a hold buffer). The late view gives each output
its latest arrival and is read with ``read_liberty -max``. The early view
gives the earliest and is read with ``read_liberty -min``. The two differ
in nothing else.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Consumer
     - Slice views read
     - Reason
   * - Top synthesis
     - late view at SS
     - Synthesis maps for setup at SS alone.
   * - Top flow, placement and global routing
     - late view at SS
     - Setup at SS steers placement. Hold is repaired after the clock tree.
   * - Top flow, clock tree to ECO
     - late and early view at SS and FF
     - Repairs and the closure margins see each output's latest and
       earliest arrival, as flat timing does.
   * - Top sign-off
     - late view at SS and TT, early view at FF
     - The command takes one Liberty a corner for a hardened block. Setup
       is the target at SS and hold at FF.
   * - Chip integration
     - late and early view at every corner
     - As the top's flow.

With one view a corner, the top's sign-off reads hold at SS and setup at
FF on the other view's outputs. On closure-14's top that reading was up to
34.5 ps better than flat timing for hold at SS (``u_slice3/wb_out_data``)
and 15.7 ps for setup at FF (``wb_out_data`` into the next slice). Flat
timing times both. The flow's reading was within 6.4 ps of flat timing
for setup at every slice pin.

``make slice-views`` compares each slice view with the slice's own timing
of its routed netlist and parasitics, port by port, setup on the late view
and hold on the early view, in both modes at SS, TT and FF, and fails when
a view reads any port more than 5 ps better. ``make top-views`` compares
the top's views with flat timing in the same way.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/smm_model.py``) takes raster beats, exports,
settings and ready patterns and gives the expected retire transfers in order,
credits, counts and error bits. Its vectors are kept in ``tests/cases/``.

Model checking
~~~~~~~~~~~~~~

Two Murphi models are run by ``make model`` outside CI, with the Debian
package rumur. The message model holds the allocate, ``export_alloc``,
export, retire and credit messages between the distributor, one slice, its
shader core and its depth-test unit, and treats a message that a state does
not expect as an error. The pipeline model follows the slice edge by edge
from X0 to the retire output with its row table, the owed credit counter,
the stall of ``export_ready`` below four lanes and the stall of
``retire_ready``, with duplicate exports 1 to 4 cycles apart. Both check
ownership, data, order and deadlock, and cover points make sure that every
collision they are meant to reach is reached. Idle fields are cleared with
``undefine`` in the models.

The models are small, so they leave out the following. The message model
has one slice of 4 rows, one quad with 1-bit masks and untimed channels, and
folds the merge into a claim and a done step. The pipeline model has 4 rows,
10 initial credits and data replaced by the identity of the export that wrote
it. Neither models reset, the register block, settings changes, the clamp,
the counters or more than one slice. The pipeline model issues a retire read
when the read in flight, the output register and the skid, less this
cycle's transfer, hold at most one row, deciding on this cycle's
``retire_ready``. The design does not: it holds read data in the macro
outputs, by the rule below, so that with the port held it reads three rows
before the first transfer where the model reads two.

The runs settled these rules, which the RTL follows:

- A beat taken by the slice at edge a is allocated at edge a+1. An export
  accepted at a+1 or later is merged, and one accepted at a or earlier finds
  the row unallocated and is dropped.
- An export that comes before its row's pulse but after the allocation is
  merged, and the core's own export after the pulse is then a duplicate.
- A retire read is issued whenever the head row is done with a live quad,
  unless a read waits in the macro outputs and the skid entry is full.
  ``retire_ready`` plays no part in that decision. The read data waits in
  the macro outputs until the output register or the skid entry takes it.
- A row leaves the table, and its credit is owed, when it is read or
  skipped, which also clears done. Claimed stays set until the next
  allocation, so a late duplicate is still dropped. A skip needs no buffer
  space and can happen while the port is stalled.
- Initial and returned credits come from one owed counter, so a retire in
  the first 128 cycles after reset loses no credit.
- A credit is owed when a row is read, not when it is transferred, so with
  ``retire_ready`` low up to three rows can leave the table before the
  first transfer.

Each bad variant of the models (no claimed check, no owed counter, a read
that ignores ``retire_ready``, exports before allocation, exports as soon as
the rasterizer sends) fails with the expected error, and each such trace has
a testbench case. The figures are in ``runs/``.

Testbench runs
~~~~~~~~~~~~~~

One self-checking top-level testbench tests both levels against the
reference model.

==================  =========================================================
Run                 Case and check
==================  =========================================================
``workload``        rasterizer offering every cycle, cores exporting out of
                    order. Prints ``FIGURE halfwarps_per_kcycle`` (at least
                    1,000) and ``FIGURE export_latency_cycles`` (at most 8)
``core_reset``      core reset alone in mid-traffic, first export and raster
                    beat at the first edge allowed, bus beats forwarded
``axi_reset``       AXI reset alone in mid-traffic, first AXI access at the
                    first edge allowed
``retire_stall``    depth-test unit raising ready only after valid, with long
                    stalls
``export_held``     back-to-back exports held valid, also in a build with
                    ``QUAD_LANES`` at 2 and the row at the head
``duplicate``       repeats 1, 2, 3 and 4 cycles apart and after done, and
                    exports before ``export_alloc``
``kill``            kill enable low and high with discard bits, empty quads
                    and rows of four killed quads
``clamp``           -0, +0, infinities and NaNs in depths and bounds, and a
                    minimum above the maximum
``settings``        settings written during traffic, checked per export
``writeback``       single and back-to-back beats, six-stage latency,
                    power-up flush
``registers``       register map and ``wstrb``, counts at full rate with kill
                    enable low and high, an error on each ``clk`` phase
==================  =========================================================

Project scripts cover the rest: a scan shift simulation through each
chain, a four-state simulation in which no control output is unknown
after reset, flat timing and skew across both levels, and
``flow/check_floorplan.py``, which holds the placed design to the outlines,
keep-outs, pin sides, macro orientations, chains and routing layers above.
The workload run also gives the activity for the power and IR figures.
