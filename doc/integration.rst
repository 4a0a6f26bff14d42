Jejunum-SMM integration notes
=============================

Jejunum-SMM is delivered as one hard block, ``smm_top``, with the eight
``smm_slice`` instances placed inside it. The chip sees only the top's ports.
Their sides, widths and timing cycles are given in Jejunum-SMM interface, and
the floorplan, clocking and budgets in Jejunum-SMM specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None of them is
committed.

=====================  ===========================  ======================
View                   Level                        Variants
=====================  ===========================  ======================
GDS                    ``smm_slice``, ``smm_top``
LEF abstract           ``smm_slice``, ``smm_top``
Liberty                ``smm_slice``, ``smm_top``   SS, TT and FF
Gate netlist           ``smm_slice``, ``smm_top``
SPEF                   ``smm_slice``, ``smm_top``   one per corner
SDC                    ``smm_slice``, ``smm_top``   ``func`` and ``shift``
Flat timing report     both levels together         both modes, SS and FF
=====================  ===========================  ======================

Each Liberty view is written in a session of its own, from the ``func``
constraints without their driving cell, which the model would otherwise
count into every arc from a clock port. The top's views come from
``make -C flow/top abstract``.

The slice constraint set is one file per mode, used unchanged by all eight
instances. The SRAM macro has a typical-only Liberty view with a 10% derate,
so every timing figure through a macro is an estimate.

Clocks and resets
-----------------

``clk`` runs at 1.06 GHz (0.943 ns). ``aclk`` must be ``clk`` divided by two,
with each rising edge aligned to a rising ``clk`` edge. The settings cross
from ``aclk`` to ``clk`` and the counters from ``clk`` to ``aclk`` as timed
related-clock paths without synchronizers, so an ``aclk`` from any other
source is not allowed. In the ``shift`` mode both clocks run at 10 ns.

``rst_n`` and ``aresetn`` are active low and may be asserted at any time. Each
is synchronized inside the block on its own clock, so that clock must run
while the reset is low. The power-up sequence is as follows.

1. Run both clocks with ``rst_n``, ``aresetn`` and both bits of
   ``wb_in_valid`` low for at least six ``clk`` cycles. The writeback
   stations have no reset, and this flushes their unknown valid bits.
2. Release ``rst_n`` and ``aresetn``. The edges from release to the first
   accepted raster beat, export and AXI access are given under Clocks and
   resets in Jejunum-SMM interface.
3. Program ``CTRL``, ``DEPTH_MIN`` and ``DEPTH_MAX`` if the reset values
   (kill disabled, range 0.0 to 1.0) do not suit.

Either reset may later be applied alone. A core reset keeps the settings and
an AXI reset keeps rows, credits and counters. The writeback bus forwards
through a core reset, and the L2 keeps sampling ``wb_out`` as usual.

The neighbours must keep two rules. Shader core k exports a half-warp only
after the ``export<k>_alloc`` pulse of its row. Depth-test unit k may hold
``retire<k>_ready`` low for any time, and raises it only after it has seen
``retire<k>_valid``.

Power
-----

The slice supplies are its M6 straps. The top joins them with M7 straps and
carries power on M8 and M9 from a bump array at a 40 um pitch per rail, the
rails alternating 20 um apart. Each bump pad is 19 um square over a band of
six M9 straps, and its feed points are declared as power sources of the top.
The static IR drop limit is 3% of the supply per rail from the bumps to the
cells, 2% in the top and 1% in the slice. Any drop above the bumps is outside
that limit. The block uses every layer up to M9, and chip wiring must route
around it.

Port budgets
------------

These are the top's limits, with the minimum delay at zero. Inputs are
driven by a ``BUFx2_ASAP7_75t_R`` and outputs drive 10 fF. A
budget is the time that the logic outside the block may use, measured from
the clock edge for an input and up to the next edge for an output. The block
keeps the rest of the period less the 28 ps setup uncertainty.

=======================================  ========  ======  ===========
Ports                                    Clock     Budget  Block keeps
=======================================  ========  ======  ===========
``export<k>_*`` (with ``_alloc``)        ``clk``   377 ps  538 ps
``retire<k>_*``                          ``clk``   377 ps  538 ps
``raster_*`` (with ``raster_ready``)     ``clk``   472 ps  443 ps
``wb_in_*``, ``wb_out_*``                ``clk``   424 ps  491 ps
``axi_*``                                ``aclk``  944 ps  914 ps
=======================================  ========  ======  ===========

The budgets apply to inputs and outputs alike. Export and retire of core k
are on the block's west edge for k = 0 to 3 and its east edge for 4 to 7,
beside slice k, so the shader cores and depth-test units sit along those
edges. ``rst_n`` and ``aresetn`` are asynchronous and carry no budget. The
scan ports are timed in the ``shift`` mode only.

Scan
----

The block has nine chains behind ``scan_en``, ``scan_in[8:0]`` and
``scan_out[8:0]`` at the north edge of the spine. Chains 0 to 7 are on
``clk``. Chain k runs through the four chains of slice k and then part of
the top's ``clk`` flops, about 5,700 flops in all. Chain 8 is on ``aclk`` and
holds the register block's flops, about 200. At the 100 MHz shift rate one
load of the longest chain takes about 57 us. ``scan_en`` also holds every
clock gate open. Chains never mix the two clocks.

What is not yet built
---------------------

This document gives no layout figures. Area, cell counts, timing, skew and
IR drop come only from the runs listed in ``runs/``, which say what each run
reached and what it left unchecked. Until sign-off passes at both levels and
flat timing closes in both modes at both corners, the views above are not
final.
