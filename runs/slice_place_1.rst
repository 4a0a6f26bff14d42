Slice placement 1
=================

First placement of ``smm_slice`` at full size, from commit 434c8ec
(``make -C flow/slice place``, 8 threads, about 8.5 minutes). It decided the
outline, the macro columns and the sizing parameter.

.. image:: smm_slice_place.png
   :width: 200

Synthesis at WC with LVT, RVT and SLVT gave 21,015 cells, 5,367 of them
flops and 11 the SRAMs. SLVT was 16.5% of the cells after synthesis and
11.4% after placement.

==================================================================  ============================================
Figure                                                              Value
==================================================================  ============================================
Die                                                                 76.464 x 166.32 um
Core                                                                74.304 x 164.16 um (1:2.21)
Utilization                                                         53.7% (cells and macros over core, no taps)
Standard cells placed                                               21,161 (1,538 repair buffers), 3,584 um2
Tap and end cells                                                   4,353
Setup at SS, func                                                   WNS 0, TNS 0, worst slack +177 ps
Worst register to register +248 ps, clamp compare in ``smm_merge``
Hold, ideal clocks                                                  -7 ps on input ports with zero minimum delay
==================================================================  ============================================

The report's worst paths are retire and writeback port paths against
their 450 and 520 ps budgets::

    Startpoint: u_retire.retire_data[365]$_DFF_P_
    Endpoint: retire_data[365] (output port clocked by clk)
    worst slack max 177.18

The macro placer put depth memories 1, 4, 6 and 8 in column 1, 2, 3, 5
and 7 in column 2, and the mask, coverage and descriptor memories in
column 3 with coverage and descriptor mirrored to face the spine. Three
other seeds reached the same cost.

Sizing. The slice is 21,161 placed cells at four quad lanes, 22% under
the estimate of 27,000. Fewer lanes would take it further away, so
``QUAD_LANES`` stays at 4. The clock tree and hold repair are not in yet.

Not run: clock tree, routing and every check that needs them. The hold
figure is from ideal clocks and zero input delays, so it says little.
