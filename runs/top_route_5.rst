Top route 5: the ECO stage, with the signed-off slice
=====================================================

The top was rebuilt with ``make -C flow/top gds`` at 10 threads on the
scripts of commit 7ea6246 (806effa with the ECO stage's setup step), from
synthesis on, with the views of the slice of
slice-signoff-9. The picture is runs/smm_top_route.png.

The ECO stage
-------------

top-signoff-5 failed on one slew pin (``u_spine_mid/place16641/A``, a
BUFx3 of the spine driving a long wire, 0.3283 ns at SS), and flat-timing-3
missed hold by 3.1 ps at FF on ``wb_in_data[251]``, whose capture register
sits under a late gated branch. The flow had no stage after routing that
looked at the extraction. The new stage ``6_eco`` (flow/top/eco.tcl):

- extracts the routed top and reads the parasitics for both corners;
- repairs setup to a 10 ps margin with the hold pads kept;
- pads hold where the extraction leaves under 8 ps at either corner, with
  the flow's own pad procedure and no new estimate of the wires;
- splits every wire whose load reads above 85% of the slew limit at SS,
  the slices' pins included;
- puts the fill back, renews the guides, drops every signal wire and
  routes the top again, since the router routes every net of a database
  read from disk again: on the trial below, with only the touched nets'
  wires dropped, its first pass stood at 412,691 violations by 40%;
- saves the stage, extracts again and fails on any router marker and on
  any slew or load violator. The count of violators was run on the report
  of the trial before its edits and found the one violator there.

Trial on top-route-4 (top-eco-1, 6 threads): 118 hold pads in two rounds
and 9 split wires, the slew pin among them. After the reroute, 0 markers
and, extracted, setup +17.1 ps at SS, hold +5.9 ps at FF, no slew or load
violator. That trial ran before the setup step was added.

Figures
-------

==================================  ===============  ===============
Flow figure                         top-route-4      top-route-5
==================================  ===============  ===============
Clock tree, setup WNS at SS         +27.2 ps         +43.1 ps
Global route, setup WNS at SS       +9.7 ps          +7.4 ps
Routed, extracted, setup at SS      +18.6 ps         +35.6 ps
Routed, extracted, hold at FF       -2.0 ps          +4.7 ps
ECO edits                           none             2 hold pads, 9 wires split, 0 setup repairs
Final, extracted, setup at SS       +18.6 ps         +34.1 ps
Final, extracted, hold at FF        -2.0 ps          +9.5 ps
Slew or load violators, final       1                0
Slice clock pins, extracted, SS     455.8 to 462.5   466.6 to 473.0
Global route overflow               0                0
Router markers, route and ECO       0                0, 0
Static drop, flow, VDD and VSS      not recorded     0.59%, 0.57%
==================================  ===============  ===============

Stage times at 10 threads: clock tree 620 s, route 1,967 s, ECO 1,786 s,
final 255 s. The setup step of the ECO found no setup miss on the
extraction.

The slice clock pins still spread 6.4 ps (0.7 ps on top-route-2); the
cause was not looked into. Flat skew is in the flat timing record below.

Sign-off
--------

top-signoff-6 (``signoff run signoff/smm_top.toml -j 8 --record``) on
this build, with signoff/pending empty (runs/top_signoff_6.txt)::

    SIGNOFF PASS smm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Setup +35.0 ps at SS (``wb_in_valid[0]`` to the south writeback
  column's clock gate), hold +9.5 ps at FF; shift mode +867.6 ps setup,
  the same hold.
- Slew: no pin over 0.32 ns; the worst is 0.2786 ns at SS.
- Static drop 0.905% on VDD and 0.784% on VSS against 2%, both inside
  slices 3 and 1.
- Port skew 14.7 ps at SS within clk; register clock slew 29.0 ps at TT.
- levels: the slice's own report says PASS (slice-signoff-9).
- Power 829.8 mW on the workload at TT.
- crossings passes with the static entry for the scan inputs into the
  slices.

Flat timing and the scan checks
-------------------------------

flat-timing-4 (``python3 tests/flat_timing.py --jobs 2``, 362 s):

=====  ======  =========  ========
mode   corner  setup WNS  hold WNS
=====  ======  =========  ========
func   SS      +40.1 ps   +23.0 ps
func   FF      +230.2 ps  +7.2 ps
shift  SS      +867.6 ps  +23.0 ps
shift  FF      +905.6 ps  +7.2 ps
=====  ======  =========  ========

No endpoint misses in any mode or corner, and every port family of all
eight slice instances has positive slack in both modes. The worst
boundary in setup is +40.1 ps at SS on the retire inputs of ``u_slice7``,
and in hold +12.8 ps at FF on the writeback outputs of ``u_slice7`` (both
modes; +4.1 ps on flat-timing-3). Skew
within clk, registers and SRAMs, 76.4 ps at SS and 58.5 ps at FF against
100 ps; aclk to its clk partners 36.8 ps at SS.

scan-shift-top-4: nine chains of 47,039 flops shift through, PASS.
scan-shift-slice-1 (the slice of slice-signoff-9): four chains of 5,367
flops, PASS. scan-inputs-2: ``scan_in[0]`` to ``scan_in[7]`` reach only
their slices' first scan input, PASS.

tests/design_figures.py on both final databases: SLVT 8.6% of the slice's
cells, 6.7% of the top's own, 8.4% of the whole; final slice utilization
61.3% (53.6% placed); channels between slices 9.9 to 10.1 um; PASS.
