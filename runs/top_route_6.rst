Top route 6: the top on slice build 8
=====================================

The top was built from an empty build folder with
``make -C flow/top gds`` at 10 threads on the scripts of commit 1890905
(the top's scripts are those of commit 7ea6246), with the views and GDS of
slice build 8 (runs/slice_build_8.rst). It took 89 minutes: clock tree
639 s, route 2,070 s, ECO 2,105 s, final 219 s. The picture is
runs/smm_top_route.png.

Flow figures
------------

==================================  ===============  ===============
Flow figure                         top-route-5      top-route-6
==================================  ===============  ===============
Slice build                         7                8
Clock tree, setup WNS at SS         +43.1 ps         +28.5 ps
Global route, setup WNS at SS       +7.4 ps          +10.1 ps
Routed, extracted, setup at SS      +35.6 ps         +26.7 ps
Routed, extracted, hold at FF       +4.7 ps          +6.0 ps
ECO edits                           2 hold pads,     1 hold pad,
                                    9 wires split    5 wires split
Final, extracted, setup at SS       +34.1 ps         +24.8 ps
Final, extracted, hold at FF        +9.5 ps          +8.5 ps
Slew or load violators, final       0                0
Slice clock pins, extracted, SS     466.6 to 473.0   455.2 to 463.1
Global route overflow               0                0
Router markers, route and ECO       0, 0             0, 0
Static drop, flow, VDD and VSS      0.59%, 0.57%     0.54%, 0.57%
==================================  ===============  ===============

The ECO stage's setup step found no setup miss on the extraction. The
slice clock pins spread 7.9 ps at SS and 6.4 ps at FF; the cause is not
known (0.7 ps on top-route-2).

Sign-off
--------

top-signoff-7 (``signoff run signoff/smm_top.toml -j 8 --record``, 33
minutes) on this build, with signoff/pending empty
(runs/top_signoff_7.txt)::

    SIGNOFF PASS smm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +24.5 ps at SS (``wb_in_valid[0]`` to the south writeback
  column's clock gate), hold +9.7 ps at FF (``wb_in_valid[1]`` to
  ``u_wb_south/out_valid[1]``).
- Slew: no pin over 0.32 ns; the worst is 0.2904 ns at SS.
- Static drop 0.905% on VDD and 0.784% on VSS against 2%, inside slices 3
  and 1.
- Port skew 34.5 ps at SS within clk against 47.15 ps; register clock slew
  27.7 ps at TT.
- levels passes on the slice's own report (slice-signoff-10).
- Power 829.8 mW on the workload at TT; die 139,541 um2.

Flat timing and the scan checks
-------------------------------

flat-timing-5 (``python3 tests/flat_timing.py --jobs 2``, 401 s):

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   SS      +26.0 ps   +24.2 ps
func   FF      +233.2 ps  +7.6 ps
shift  SS      +870.0 ps  +24.2 ps
shift  FF      +906.4 ps  +7.6 ps
=====  ======  =========  ========

No endpoint misses in any mode or corner. The worst hold is a top path,
``wb_in_valid[1]`` to ``u_wb_south/out_valid[1]`` at FF. Every port family
of all eight slice instances has positive slack in both modes: the worst
boundary in setup is +35.1 ps at SS on the retire inputs of ``u_slice7``,
and in hold +9.3 ps at FF on the writeback outputs of ``u_slice7``. The
writeback inputs, whose budget gives the slice its +0.56 ps hold, read
+44.6 ps or more flat. Skew within clk, registers and SRAMs, 77.6 ps at SS
and 55.9 ps at FF against 100 ps; aclk to its clk partners 31.6 ps at SS.

scan-shift-top-5: nine chains of 47,039 flops shift through, PASS (515 s).
scan-shift-slice-2 (slice build 8): four chains of 5,367 flops, PASS
(34 s). scan-inputs-3: ``scan_in[0]`` to ``scan_in[7]`` reach only their
slices' first scan input, PASS.

tests/design_figures.py on both final databases: SLVT 8.6% of the slice's
cells, 6.7% of the top's own, 8.4% of the whole; final slice utilization
61.4% (53.6% placed); channels between slices 9.9 to 10.1 um; PASS.
