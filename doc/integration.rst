Jejunum-SMM integration notes
=============================

Jejunum-SMM goes to chip integration as one hard block, ``smm_top``, which
holds eight placements of the hardened partition ``smm_slice``
(``u_slice0`` to ``u_slice7``). Slices 0 to 3 form the west column and are
placed as drawn (R0). Slices 4 to 7 form the east column and are mirrored
about the vertical axis (MY), so that the outer edge of every slice faces
the die edge beside its shader core. The chip connects only to the top's
ports. Their widths and cycle-level behaviour are given in Jejunum-SMM
interface, and the floorplan, clocking and budgets in Jejunum-SMM
specification.

Both levels are checked with the installed ``signoff`` command. In the
run below the slice signs off, with all 29 applicable check groups passed.
The top passes 28 groups and fails the record group, because its cell area
of 3,687.4 um2 lies more than the 72 um2 tolerance above the recorded
3,601.9 um2, so the top is not signed off on that run. Flat timing of both
levels meets every closure margin, the skew limit and every slice boundary
in both modes at SS and FF, and every check of the project's own in that
run passes. ``make top-views`` and ``make boundary-views``, run after it,
fail (see Hand-off views and Timing at hand-off).
The figures in this note come from the runs below, and each figure is
given once, in a table that names its run.

==================  ==========================================================
Run                 Build
==================  ==========================================================
closure-14          one ``make signoff`` of commit b8b89d4 from a clean
                    checkout, with both levels to GDS, the sign-off of
                    each, flat timing of both levels and scan shift
                    through every chain; the checkout was moved on to
                    commit 619cebb, which changes no script the run used,
                    before the top's sign-off ended
top-route-6         an earlier top build with the same power grid scripts,
                    for the count of bump pads
closure-15          one ``make signoff`` of commit 0b650f1, resumed at
                    7cea024 and 866dcdc, with ``scan_en`` free in the
                    ``shift`` mode: only for the ``scan_en`` figures below;
                    the hand-off was not written from it
==================  ==========================================================

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``. It holds a folder for each level (``smm_slice/`` and
``smm_top/``), the flat timing report (``flat/``) and a manifest, which
lists every file with its digest, the commit and the run. The slice's LEF
abstract, its Liberty views and its register latency at SS, TT and FF are
also committed in ``views/smm_slice/``, and the slice's sign-off (its rebuilt group) fails
when a new build does not repeat them. GDS, netlists and SPEF are not
committed; ``make handoff`` builds them again from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - View
     - Files per level
     - Contents
   * - GDS
     - one
     - The routed layout. The top's GDS holds the slice layout as a cell of
       its own, placed eight times.
   * - Abstract (LEF)
     - one
     - Outline, pin shapes and obstructions.
   * - Liberty
     - SS, TT and FF, each twice
     - Timing model of the level, written from its ``func`` constraints,
       as a late view for max analysis and an early view for min analysis.
   * - Register clock latency
     - SS, TT and FF (the slice alone)
     - ``smm_slice_<corner>_latency.tsv``: the earliest, mean and latest
       clock latency from the ``clk`` pin to the slice's registers, each
       at the midpoint of its early and late arrival, with the SDC's driver
       less its own delay and without derates. The top's clock tree is
       balanced to the mean.
   * - Gate netlist
     - one
     - Verilog of the final database without fill and tap cells. The top's
       netlist instantiates ``smm_slice`` and holds no module for it, so it
       is read together with the slice's netlist.
   * - SPEF
     - SS, TT and FF
     - Parasitics of the routed nets. ASAP7 has one extraction rule set, so
       the three files of a level hold the same extraction.
   * - Constraints
     - one SDC per mode and the shared file
     - The constraint set that the level was signed off with.
   * - Flat timing report
     - one for both levels
     - Both modes at SS and FF, with the boundary slack of every slice
       instance.

The slice abstract gives one obstruction over the whole outline on each of
M1 to M6 and on the threshold-voltage implant layers. The top reaches a
slice only at its pin shapes, the signal pins at the edges from the same
layer and the supply straps on M6 from M7 above. The top abstract is
written in the same way, and the block uses every layer up to M9, so chip
wiring must route around it.

Each level has two Liberty views at each corner, written in an OpenROAD
session of its own, one corner a session, from a copy of the ``func``
constraints without ``set_driving_cell`` (the model would otherwise count
the driving cell into every arc from the clock port) and with the source
latency at zero. ``<level>_<corner>.lib`` is the late view, read with
``read_liberty -max``, and ``<level>_<corner>_early.lib`` is the early view,
read with ``read_liberty -min``. OpenSTA then takes setup checks and the
latest output arrival from the first, and hold checks and the earliest
output arrival from the second. The ``clk`` pin carries the level's
insertion delay as a minimum and a maximum clock tree path. Every other
input has setup and hold arcs to ``clk`` (the top's AXI inputs to
``aclk``), and every output a clock-to-output arc. The five unread bits
``export_data[11:7]`` of the slice have no arcs. The views are written with
``scan_en`` free, so it has setup and hold arcs for the chip's ``shift``
mode, and the chip's ``func`` mode must hold it at 0, as the block's own
constraints do. The top's views keep the setup arcs of
``scan_in[7:0]``, which the ``shift`` mode times, so the chip's ``func``
constraints must set the false path on them that the block's own do.

OpenROAD's model writer sets the derates aside, gives the ports no driver,
writes each check at one slew, writes each clocked output from its latest
arrival alone and counts the SDC's load twice, so flow/common/views.tcl
rewrites every arc from the port figures of the same session. Both views
hold the same setup and hold arcs. They carry the constraints' derates, the
slew of the ``BUFx2`` driver at the clock ports less the driver's own
delay, since the consumer counts its driver itself, and they are tables
over the slew at the data pin from 5 to 320 ps. The clock-to-output arcs
hold the nominal latest (late view) and earliest (early view) arrival at
the port's load with the SDC's 10 fF. Integration must therefore apply the
chip's cell and net derates to the model, as the hand-off SDC does, and no
``-cell_check`` derate. The setup arcs of the top's ``rst_n`` and
``aresetn`` hold no clock latency, because their constraint is
``set_max_delay -ignore_clock_latency``. ``VDD`` and ``VSS`` appear in the
views as plain input pins of no capacitance, not as supply pins.

The clock tree paths are the whole latency from the clock port to the
clock's sinks without derates, with the driver's slew and without its
delay. At the top a slice's own insertion delay is included. OpenROAD's
model writer gives only the clock network's part of the latency to the
sink whose whole latency is the least or the most, and where that sink is
a slice's clock pin, the slice's insertion delay is left out. For
``aclk``, which reaches no slice, the writer's figure and the latency
without a driver agree, and the step fails if they do not.

The top's flow and chip integration read both views of the slice. The
top's sign-off reads one Liberty a corner for a hardened block: the late
view at SS and TT and the early view at FF (Jejunum-SMM specification,
Timing views).

The block's SDC is not a chip constraint for the view. Its budgets count
from the register nearest the mean clock arrival, and in a netlist that
holds the model that register is the model's own clock pin, so every
budget moves by the clock latency (about 700 ps at SS). The chip times
the top's ports from its own clocks at the block's clock pins, since every
arc of the view counts from those pins.

``make top-views`` (tests/top_views.py) times the views in a wrapper under
the block's SDC and compares each port's setup and hold slack with flat
timing of both levels, in both modes at SS, TT and FF. It fails when a
view reads any port more than 5 ps better than flat timing. On closure-14
it fails. The top's own ports and the resets agree within 2.5 ps, but the
ports that reach a slice read up to 7.8 ps (setup) and 13.1 ps (hold)
better than flat timing at SS, 4.5 and 8.4 ps at TT and 2.4 and 5.4 ps at
FF. The worst are the hold of the ``retire<k>_data`` outputs, then the
``export<k>_alloc``, ``export<k>_ready`` and ``retire<k>_valid`` outputs,
and the setup of the ``export<k>_data`` and ``retire<k>_ready`` inputs and
of ``scan_in[7:0]`` in ``shift``. The cause has not been found. Chip timing
at those ports must allow those amounts, or take the flat timing report.
Before the slice's views were rewritten, the same ports read up to
38.9 ps better (release 1.0).

=======  ==========  ============  ============
Corner   Supply      Temperature   Files
=======  ==========  ============  ============
SS       0.63 V      100 C         ``*_slow``
TT       0.70 V      25 C          ``*_typical``
FF       0.77 V      0 C           ``*_fast``
=======  ==========  ============  ============

Constraints
-----------

Each level has one SDC for each mode and a shared file, which both SDC
files source from their own folder, so the three files must stay together.

=============================  ======  ==================================================
File                           Mode    Settings
=============================  ======  ==================================================
``smm_slice_func.sdc``         func    ``clk`` at 0.943 ns, ``scan_en`` held at 0
``smm_slice_shift.sdc``        shift   ``clk`` at 10 ns, ``scan_en`` free
``smm_slice_common.tcl``       both    driving cell, load, derates, port budgets
``smm_top_func.sdc``           func    ``clk`` at 0.943 ns, ``aclk`` at 1.886 ns,
                                       ``scan_en`` held at 0
``smm_top_shift.sdc``          shift   both clocks at 10 ns, ``scan_en`` free
``smm_top_common.tcl``         both    driving cell, load, derates, port budgets,
                                       reset bounds
=============================  ======  ==================================================

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF. The
uncertainty is 28 ps for setup and 8 ps for hold, cells and nets are derated
by 5% early and late, and the SRAM cells by 10%. Budgets count from the mean
clock arrival at the level's registers. The shared files take that
reference from the ``at_mean_arrival`` procedure of the sign-off command's
SDC library, which gives the clock alone before the clock tree is built and
adds the reference at the mean arrival after it. A tool that reads the set
without that library must put the same reference in place.

All eight slice instances use the slice constraint set unchanged,
``u_slice4`` to ``u_slice7`` (MY) included, and no instance has
constraints of its own. The set was rebudgeted once, from flat timing with
extracted parasitics across both levels. That rebudget set the hold budget
of ``export_valid``, ``export_data`` and ``retire_ready`` to -20 ps and
changed nothing else. The slice budgets and their derivation are given
under Port budgets in Jejunum-SMM specification, and the run record "Slice
constraint rebudget" lists every port's budget before and after.

The top's budgets are the time that logic outside the block may use, from
the clock edge for an input and up to the next edge for an output. The
minimum delay is 0 on every port. In the ``func`` mode the block keeps the
rest of the period less the setup uncertainty.

=====================================================  ========  ======  ===========
Ports                                                  Clock     Budget  Block keeps
=====================================================  ========  ======  ===========
``export<k>_*``, ``retire<k>_*``                       ``clk``   377 ps  538 ps
``raster_*``                                           ``clk``   472 ps  443 ps
``wb_in_*``, ``wb_out_*``                              ``clk``   424 ps  491 ps
``axi_*``                                              ``aclk``  944 ps  914 ps
``scan_in[7:0]``, ``scan_out[7:0]``                    ``clk``   472 ps  443 ps
``scan_en``, ``shift`` mode only                       ``clk``   472 ps  9,500 ps
``scan_in[8]``, ``scan_out[8]``                        ``aclk``  944 ps  914 ps
=====================================================  ========  ======  ===========

``scan_en`` is held at 0 in the ``func`` mode and left free in the
``shift`` mode, whose 10 ns period its budget is part of. There the block
keeps 9,500 ps for setup from the port to the ``SE`` pin of every scan flop
and clock gate of both levels, and hold is checked from the minimum delay of
0. The slice's own ``scan_en`` budget is 350 ps of the same period.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Figure
     - Value
     - Limit
     - Run
   * - ``scan_en`` to every ``SE`` pin in flat timing, ``shift`` mode
       (47,039 scan flops, 92 clock gates): setup at SS, hold at FF
     - +6,652.6 ps, +30.2 ps
     - not negative
     - closure-15

In the ``func`` mode the setup check from ``scan_in[7:0]`` is dropped,
because each of these inputs reaches only scan inputs of flops whose enable
``scan_en`` holds at 0. Hold stays checked. ``rst_n`` and ``aresetn`` carry
no budget. Each enters a two-stage synchronizer and is bounded only by a
maximum delay of one period of its clock from the port (943 ps and
1,886 ps), with no hold check.

Pins
----

=============  ======================  ================
Level          Outline                 Run
=============  ======================  ================
``smm_slice``  76.464 x 166.32 um      closure-14
``smm_top``    192.928 x 723.28 um     closure-14
=============  ======================  ================

Slice pins are named for the slice as drawn. The mirrored column swaps west
and east.

.. list-table::
   :header-rows: 1
   :widths: 34 24 14 14 14

   * - Ports
     - Edge
     - R0 side
     - MY side
     - Layer
   * - ``export_*``, ``retire_*``
     - outer
     - west
     - east
     - M4 and M6 by turns
   * - ``clk``
     - spine, at mid-height
     - east
     - west
     - M4
   * - ``alloc_*``, ``cfg_*``, ``stat_*``, ``rst_n``, ``scan_en``
     - spine, middle 70% of the height
     - east
     - west
     - M4 and M6 by turns
   * - ``scan_in[j]``, ``scan_out[j]``
     - spine, in the quarter of the height that chain j covers
     - east
     - west
     - M4
   * - ``wb_in_valid``, ``wb_in_data``
     - south
     - south
     - south
     - M5
   * - ``wb_out_valid``, ``wb_out_data``
     - north
     - north
     - north
     - M5
   * - ``VDD``, ``VSS``
     - straps across the slice
     -
     -
     - M6

The outer pins are grouped by quad lane from south to north, with each
lane's export fields beside its retire fields and the control pins in the
middle. Each writeback bit has the same x on the south and north edges, so
the stations of a column line up in either orientation.

.. list-table::
   :header-rows: 1
   :widths: 36 22 14 28

   * - Top ports
     - Edge
     - Layer
     - Position
   * - ``export<k>_*``, ``retire<k>_*``
     - west for k = 0 to 3, east for 4 to 7
     - that of the slice pin, M4 or M6
     - level with the pin of slice k that it feeds
   * - ``wb_in_valid[1:0]``, ``wb_in_data[511:0]``
     - south
     - M5
     - in line with the pins of slices 0 and 4
   * - ``wb_out_valid[1:0]``, ``wb_out_data[511:0]``
     - north
     - M5
     - in line with the pins of slices 3 and 7
   * - ``raster_*``, ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south, at the spine
     - M5
     - one row at 0.192 um, clocks and resets in the middle
   * - ``axi_*``, ``scan_*``
     - north, at the spine
     - M5
     - one row at 0.192 um
   * - ``VDD``, ``VSS``
     - bump pads over the die
     - M9
     - see Power

Clocks
------

``clk`` runs at 0.943 ns (1.06 GHz), and ``aclk`` at 1.886 ns is ``clk``
divided by two outside the block. Both are created on their ports and timed
as related clocks, so the chip must bring each rising ``aclk`` edge to the
``aclk`` port aligned with a rising ``clk`` edge at the ``clk`` port. An
offset between the two ports adds to the ``aclk`` skew figure below. In the
``shift`` mode both clocks run at 10 ns.

Each slice has a clock tree of its own from its ``clk`` pin, and its
insertion delay is the one carried in the slice's Liberty view. The top's
``clk`` trunk is a buffered binary tree from the ``clk`` port up the spine
to each row of slices, so every slice pin sees the same buffers and wire.
The trunk nets are double-spaced, and below the middle of the die the
trunk is buffered every 45 um. The top's own registers take the trunk at five taps,
one for each slice row and one at mid-height. Each band has a tree of its
own and a chain of delay buffers, which the top's clock tree stage tunes at
SS and FF until the mean arrival at the band's registers equals the mean
arrival at the slice pins plus the mean latency of the slice's registers.
The ``aclk`` tree is delayed at its root in the same way, to match the
``clk`` registers that exchange data with the register block. The stage
reads that latency from the slice's latency files, which its views step
writes beside the views, so the top and slice views of one hand-off must
come from the same build. The midway point of a view's earliest and latest
clock tree path is no stand-in for the mean: those are taken over every
clock sink, the SRAMs included, and on closure-15's slice that point lay
12.0 ps after the mean at SS and 9.7 ps at FF.

A budget counts from the mean clock arrival at the block's registers, so
chip logic that exchanges data with the block must be clocked at that
arrival. The clock tree paths in the top's Liberty view and the flat
figures below give it from the ports.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - Slice insertion delay, mean of the view's minimum and maximum
       clock tree path
     - 293.7 ps
     - 172.6 ps
     -
     - closure-14
   * - ``clk`` port to the eight slice ``clk`` pins
     - 452.4 to 455.9 ps
     - 286.7 to 289.5 ps
     -
     - closure-14
   * - Mean arrival at the top's ``clk`` registers less that at the slices'
       registers (slice pins plus insertion delay)
     - -9.4 ps
     - -7.6 ps
     -
     - closure-14
   * - ``clk`` port to every ``clk`` register and SRAM clock pin
     - 711.1 to 775.3 ps
     - 436.9 to 480.3 ps
     -
     - closure-14
   * - ``aclk`` port to every ``aclk`` register
     - 733.1 to 738.1 ps
     - 455.5 to 460.4 ps
     -
     - closure-14
   * - Skew through the hierarchy, ``clk`` registers and SRAMs
     - 64.2 ps
     - 43.4 ps
     - 100 ps
     - closure-14
   * - Skew of the ``aclk`` registers and their ``clk`` partners
     - 44.2 ps
     - 21.5 ps
     - 100 ps
     - closure-14
   * - Slice port registers against their mean (21.7 ps at TT)
     - 28.4 ps
     -
     - 47.15 ps
     - closure-14
   * - Top port registers against their mean
     - 20.8 ps
     - 17.1 ps
     - 47.15 ps
     - closure-14

Resets
------

``rst_n`` and ``aresetn`` are active low and may be asserted at any time.
Each passes a two-stage synchronizer in the top, for assertion and for
release. A clock must run while its reset is low. The synchronized core
reset reaches the eight slices and the top's ``clk`` logic through the same
number of registers, so all of them enter and leave reset at the same edge.

The writeback stations have no reset, because the bus has no ready signal.
Their valid bits start unknown at power-up, so the chip must start the
block as follows.

1. Run both clocks with ``rst_n``, ``aresetn`` and both bits of
   ``wb_in_valid`` low for at least six ``clk`` cycles. This flushes the
   valid bits of all six stations of each column.
2. Release ``rst_n`` and ``aresetn``. The edges from release to the first
   accepted raster beat, export and AXI access are given under Clocks and
   resets in Jejunum-SMM interface.
3. Program ``CTRL``, ``DEPTH_MIN`` and ``DEPTH_MAX`` if the reset values
   (kill disabled, range 0.0 to 1.0) do not suit.

Either reset may later be applied alone. A core reset keeps the settings,
and an AXI reset keeps rows, credits and counters. The writeback bus
forwards through a core reset.

Power
-----

The supply pins of a slice are its VDD and VSS straps on M6, which cross
the slice from side to side. Inside, M1 rails, vertical M5 straps and
horizontal M6 straps reach the cells, and M5 straps over each macro reach
its M4 supply pins.

The top joins the slices' M6 straps from M7 through V6 arrays. Its M7
straps run in pairs about 5 um apart over both columns, with one pair
astride the middle line of each slice, where the slice's supply current
gathers. M8 straps 2 um wide at a 6 um pitch for each pair carry the supply
across the die. On M9 each bump column is a band of six 2 um straps of one
rail, and the bands alternate rails 20 um apart. The top's only supply pins
are its bump pads, 19 um square on a 40 um grid for each rail, each pad a
pin on every strap under it. Each pad is declared as feed points where the
M8 straps of its rail pass under it, and the drop analysis holds those
points at the supply.

The static IR drop limit is 3% of the supply per rail from the pads to the
cells, checked at TT (0.70 V). Because the drops of the two levels add, it
is shared as 1.0% inside the slice and 2.0% in the top. Any drop above the
pads, in the bumps and the package, is outside that limit.

.. list-table::
   :header-rows: 1
   :widths: 40 24 12 24

   * - Figure
     - Value
     - Limit
     - Run
   * - Slice static drop, VDD and VSS
     - 0.402%, 0.433%
     - 1.0%
     - closure-14
   * - Top static drop, VDD and VSS
     - 0.903%, 0.783%
     - 2.0%
     - closure-14
   * - Slice power, workload at TT
     - 101.0 mW
     -
     - closure-14
   * - Block power, workload at TT, each slice counted at the slice figure
     - 827.9 mW
     -
     - closure-14
   * - Bump pads
     - 90 VDD, 72 VSS
     -
     - top-route-6
   * - Feed points
     - 1,620 VDD, 1,152 VSS
     -
     - closure-14

Scan
----

Each slice has four chains on ``clk``. Top chain k (0 to 7) enters slice k
at its ``scan_in[0]`` straight from the top port ``scan_in[k]``, runs
through the slice's four chains in series and then through a share of the
top's ``clk`` flops, those of the north strip last. Chain 8 holds the
``aclk`` flops of the register block. Chains never mix the two clocks.
``scan_en`` selects the scan inputs of every scan flop and also holds every
clock gate open. Every scan flop stage inverts (``SI`` in, ``QN`` out), and
the cell that drives each scan output corrects an odd count, so a scan
output repeats its scan input delayed by the chain length. The flow of
each level writes the order of its chains to ``scan_chains.txt`` in its
build folder.

Both clocks shift at the ``shift`` mode's period of 10 ns (100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 12 10 44 12 22

   * - Level
     - Chains
     - Flops in each chain
     - Flops
     - Run
   * - smm_slice
     - 4
     - 1,342, 1,342, 1,342, 1,341
     - 5,367
     - closure-14
   * - smm_top
     - 9
     - 6,263, 5,735, 5,680, 5,635, 6,006, 5,707, 5,689, 6,157 (chains 0
       to 7, each with its slice), 167 (chain 8)
     - 47,039
     - closure-14

One load of the longest chain takes 6,263 shift cycles, 62.6 us at 10 ns.

Timing at hand-off
------------------

The top's sign-off times the slices through their Liberty views. Flat
timing times both levels together, with each slice instance annotated with
the slice's own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 36 16 32 16

   * - Analysis
     - Setup at SS
     - Hold
     - Run
   * - ``smm_slice`` alone, both modes at SS, TT and FF
     - +28.0 ps (``wb_in_valid`` to the writeback station's clock gate)
     - +8.0 ps at FF (a scan path inside ``u_retire``)
     - closure-14
   * - ``smm_top`` on the slice views, both modes at SS, TT and FF
     - +38.3 ps (``raster_data[22]`` to its register in
       ``u_raster_port``)
     - +11.3 ps at FF (a scan path inside ``u_counters``)
     - closure-14
   * - Both levels flat, both modes at SS and FF
     - +36.3 ps (``func``, ``retire7_ready`` to a clock gate in
       ``u_slice7/u_retire``)
     - +8.0 ps at FF (a path inside ``u_slice4/u_retire``, the slice's
       own worst)
     - closure-14
   * - Writeback inputs of the eight instances, flat
     -
     - +71.6 ps or more, at FF
     - closure-14

An input port's budget counts from the register nearest the mean clock
arrival. The top alone takes that mean over its own registers and flat
timing over all of them, slices included, so the two can pick other
reference registers: on closure-8, hold from ``wb_in_valid[0]`` read
+7.07 ps at the top alone and +3.18 ps flat, 4.6 ps of it from the
reference. The top's flow therefore pads paths from its input ports 8 ps
above its own margins.

The top's flow reads each slice through its late and early views.
``make boundary-views`` (tests/boundary_views.py) times the top's routed
netlist through the slice views, as the flow and as sign-off read them,
and compares the slack through every slice pin with flat timing. The top's
flow pads paths into slice inputs, and paths that a slice launches,
above its own hold margin by an allowance for the gap that it finds
(Jejunum-SMM specification, Closure margins). On closure-17's top, with
the top's tree balanced to the slices' mean register latency, the flow's
reading of hold was at most 6.6 ps better than flat timing on paths into
a slice (``u_slice6/export_data[26]``, ``func`` at SS; 4.7 ps at FF) and
8.6 ps on paths that a slice launches (``u_slice3/wb_out_data[157]``,
SS), and its reading of setup at most 6.3 ps, so the allowance is 9 ps.
On closure-14's top, the hand-off run, hold read up to 10.8 ps better.
Sign-off's reading on closure-17, with one slice view a corner, was up to
34.8 ps better for hold at SS and 15.7 ps for setup at FF.

Worst boundary slack of each instance over both modes and both corners, in
closure-14. For every instance the worst setup is in the ``func`` mode at
SS through ``retire_ready``, and the worst hold in the ``func`` mode at FF.

==========  ===========  ===========  ==========================
Instance    Setup        Hold         Hold, through
==========  ===========  ===========  ==========================
u_slice0    +40.9 ps     +14.3 ps     ``retire_ready``
u_slice1    +40.2 ps     +14.6 ps     ``retire_ready``
u_slice2    +39.0 ps     +15.8 ps     ``retire_ready``
u_slice3    +37.7 ps     +17.2 ps     ``retire_ready``
u_slice4    +40.7 ps     +14.3 ps     ``retire_ready``
u_slice5    +39.9 ps     +14.7 ps     ``retire_ready``
u_slice6    +39.9 ps     +14.8 ps     ``retire_ready``
u_slice7    +36.3 ps     +17.8 ps     ``retire_ready``
==========  ===========  ===========  ==========================

The flat report is written by ``tests/flat_timing.py`` (``make
flat-timing``). It reads the final databases of both levels, extracts each
once with the kit's rules, and times the top's netlist with the eight slice
instances flat under the top's constraints, in one OpenSTA session for each
mode and corner. The report holds, in order:

- the netlists and parasitics that were read
- setup and hold WNS, TNS and failing endpoints for each mode and corner,
  with the count of clocked registers
- setup and hold slack through each slice port family (``alloc``, ``cfg``,
  ``export``, ``retire``, ``rst``, ``scan``, ``stat`` and ``wb``, inputs
  and outputs apart) of each instance, for each mode and corner
- the worst boundary slack of each instance, for each mode, corner and
  check
- in the ``func`` mode, the slice budgets beside the worst boundary slack
  over the eight instances and the delays that the flat figures give (also
  in ``budgets.tsv``)
- the worst path through each port family, with the full paths of each
  mode and corner in ``paths.txt`` of its folder
- clock arrival at the register clock pins by group (the top, each
  instance, the SRAMs and the ``clk`` partners of the ``aclk`` registers)
  and the skew figures

After the report the script prints its verdicts. It fails when a slack is
below the closure margins of Jejunum-SMM specification or a skew is above
100 ps, and on any input that it cannot read.

SRAM views
----------

Each slice holds eleven ``fakeregfile_128x64`` two-port macros of the
ASAP7 kit. The kit gives the macro a LEF, a Liberty view at the typical
corner only and no layout. Every analysis reads that view at every corner,
with the constraints' 10% derate on its cells, and takes the macro's power
only from that view and the 2.5 mW that each macro is drawn at. Every
timing and power figure through an SRAM is therefore an estimate. This
covers the sign-off figures of both levels, the slice's Liberty views and
the flat report. The macro's cells are empty in both GDS files, and DRC and
LVS take it as its LEF pins. The kit's simulation model of the macro is
wrong, and the project's own model in ``sim/`` stands in for it in every
simulation.

What was not run
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Item
     - What was run, and what was left out
     - Run
   * - LVS
     - ASAP7 has no LVS deck. The sign-off command traced the metal and vias
       of each GDS to the cells' pins and extracted no device. At the top
       the trace stops at the slice pins, and the slice's own run traced
       inside the slice.
     - closure-14
   * - Antenna
     - The kit has no antenna rules, so neither level was checked.
     - closure-14
   * - DRC
     - The deck ran on 36 of the slice's 136 windows and on 292 of the
       top's 1,460. Markers in rules that stock blocks also break were not
       judged (17,101 in 13 rules on the slice, 553,778 in 18 rules on the
       top).
     - closure-14
   * - Parasitics
     - One extraction rule set serves SS, TT and FF.
     - every run
   * - Equivalence
     - Compared with ``scan_en`` at 0 only. The scan outputs were not
       compared.
     - closure-14
   * - Clock crossings
     - The ``shift`` mode was not searched. At the top, ``clk`` and
       ``aclk`` are declared related and left to timing.
     - closure-14
   * - Power and IR drop
     - The activity comes from a simulation without cell delays, so glitch
       power is left out. The drop is static only.
     - closure-14
   * - Fanout
     - Neither the Liberty views nor the constraints limit fanout.
     - closure-14
   * - Non-default rules
     - Nets with a non-default rule, such as the top's double-spaced clock
       trunk, were held to the LEF spacing and not to their rule.
     - closure-14
   * - Flat timing
     - SS and FF only. TT is timed by each level's sign-off.
     - closure-14
   * - Scan
     - Shift simulation through every chain. No test patterns were
       generated or simulated.
     - closure-14
   * - Top views
     - Compared with flat timing in both modes at SS, TT and FF; they
       fail at the ports into the slices (see Hand-off views). The views
       carry rising clock edges only. The LEF abstracts were not checked
       by any run.
     - closure-14
