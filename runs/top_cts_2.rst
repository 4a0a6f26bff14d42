Top clock tree 2
================

Stage ``5_cts`` with the scripts of commit d7793f2 (6 threads, 40
minutes), every top stage rebuilt from synthesis at 6 threads.

With the hold cells of top-cts-1 taken out and the reference register read
after wire parasitics exist, the port paths need 34 to 99 ps of hold at SS
and 37 to 70 ps at FF, the writeback inputs most. The stock hold repair had
stacked HB2xp67 cells at the ports and on nets shared by the head and skid
registers, 361 ps at SS on raster_data[3]. The stage now pads hold itself
(pad_hold in flow/top/corners.tcl): one LVT delay cell at each failing
register pin per round, sized for the larger need of the two corners, and
none where the pad would leave too little setup at SS. The stock repair
only finishes the rest.

=============================  =======================================  ===================
Figure after repair            top-cts-1                                top-cts-2
=============================  =======================================  ===================
Setup WNS, TNS at SS           -170.5, -1401.4 ps                       -36.8, -92.5 ps
Hold WNS at FF, SS             -0.6, +25.2 ps                           +10.6, +32.4 ps
Hold cells                     2,460                                    4,803 pads, 8 stock
Cells with taps, area          51,191, 106,502 um2 53,543, 106,672 um2
Worst port register from mean  +37.6 ps                                 +38.3 ps (bar 47.2)
=============================  =======================================  ===================

The remaining misses are five raster inputs into u_raster_port.skid_data
registers on late leaves, about +35 ps from the mean.

Global route of this database did not converge and was stopped at extra
iteration 13. A separate three-iteration run for its report left a total
overflow of 37,376 (M3 19,944, M2 8,345, M5 4,238, M4 2,317, M7 1,995, M6
537) at 23.6% overall use. 71% of it lies in gcells of no capacity beside
the spine over slices 1, 2, 5 and 6, on far_alloc_data and the nets of
u_spine_near1 and u_spine_near2. The 30 um spine does not carry the
allocation and settings traffic of eight slices at mid-height, and the
slice abstracts leave no horizontal layer over the slices. The fix (a wider
spine, tracks over the slices or moved stations) changes the floorplan and
needs a design review.
