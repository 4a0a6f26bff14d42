Top route 2: clock bands on a rebuffered trunk, denser power grid
=================================================================

``make -C flow/top gds`` at 6 threads on the scripts of commit 9771b71,
with the slice of slice-signoff-5. Clock tree 12 minutes, route 43
minutes (global route, repairs, detailed route), final and GDS 4 minutes.

.. image:: smm_top_route.png
   :width: 120

Causes found on the first routed top
------------------------------------

Clock arrivals on top-route-1's extraction, read stage by stage along the
trunk (slow corner):

- The 88 um run from ``clkbuf_spine_low_1`` to ``_low_2`` took 30.6 ps of
  wire on M5 (22.8 fF), its twin in the north half 9.2 ps on M7 (12.7 fF).
  With the row runs and the larger loads of the south buffers, the south
  slices' pins came 45 ps after the north ones.
- One tree from the middle of the die served all 3,936 top registers: ten
  levels of BUFx12 below 300 ps of trunk, about 500 ps of insertion, and
  154 ps of spread once extracted, the latest in ``u_spine_near0``.
- Four registers of the north writeback station hung on a level-5 branch
  net beside ten leaf buffers, at the far end of its wire (129.6 ps of
  clock slew at TT).
- The power grid's drop was mostly above M7: M9 straps of 1.6 um fed at one
  point a bump, and M7 pairs 10.8 um apart, 4.4 um from the line on which
  the static analysis sinks each slice pin's current.

Changes
-------

- The trunk runs below the middle are buffered every 45 um, and every
  trunk net has double spacing. Double width was tried first in a
  development build: it is not in the layers' width tables, the router's
  markers stayed at 48 (45 of them RECTONLY on M4 and M5) for three
  iterations, and the run was stopped.
- The top's registers take the trunk at the nearest of five taps, behind
  one buffer a tap. Each band of registers gets its own tree, each of the
  four clock gates its own root, and each group a chain of delay buffers
  tuned until its mean arrival crosses that of the slices' registers.
- Registers on branch nets get a leaf buffer at their centre.
- Repairs split nets above 32 loads. The delay cells are free only during
  the hold repairs: in a development build, repair_design split the
  counters' reset fanout with an HB3xp67, which read 141 ps and 181 ps of
  slew once extracted and left setup at -48.5 ps.
- Grid: M7 pairs about 5 um apart with a pair astride each slice's middle
  line, M8 straps 2 um wide at a 6 um pitch per pair, M9 bands of six 2 um
  straps under 19 um bump pads, fed where the rail's M8 passes under a pad.
  On a copy of the routed top this read 0.90% (VDD) and 0.78% (VSS) at the
  slice pins, against 9.84% and 5.03% for the old grid on the same copy.

Figures
-------

==========================  ===============  ==============
Stage                       Setup WNS at SS  Hold WNS at FF
==========================  ===============  ==============
Clock tree, after repair    +12.7 ps         -18.2 ps
Global route, after repair  +1.7 ps          +8.7 ps
Final, extracted, func      +19.7 ps         +4.5 ps
==========================  ===============  ==============

Global route ended with no overflow and detailed routing with no marker.
3,635 hold pads went in at the clock tree stage and 11 at global route
(3,758 and 286 on top-route-1).

=======================================  =============  ==============
Clock, extracted, slow corner            top-route-1    top-route-2
=======================================  =============  ==============
Slice clock pins                         454 to 505 ps  462.3 to 463.0
Top registers, earliest to latest        710 to 863 ps  707 to 770 ps
Top registers' mean against the slices'  not recorded   +2.1 ps
=======================================  =============  ==============

Sign-off
--------

Run top-signoff-3 (``signoff run signoff/smm_top.toml -j 8 --record``,
30 minutes, DRC most of it) gave SIGNOFF FAIL smm_top on this build:
slack, electrical, ir and clocks each failed only on a pending row under
which nothing failed any more (runs/top_signoff_3.txt). With those four
rows removed, run top-signoff-4 on the same build gave SIGNOFF OPEN
smm_top, equiv and rtl open (runs/top_signoff_4.txt).

=====================================  =============  =============
Figure                                 top-signoff-2  top-signoff-4
=====================================  =============  =============
Setup, worst of all modes and corners  +6.4 ps        +17.9 ps
Hold, worst                            -28.7 ps (FF)  +4.8 ps (FF)
Static drop, VDD / VSS                 9.8% / 5.0%    0.90% / 0.78%
Clock slew at TT                       129.6 ps       28.6 ps
Port skew at SS (limit 47.2 ps)        46.2 ps        33.4 ps
Slew pins over the limit               47 (FF)        0
Power                                  828 mW         828.1 mW
=====================================  =============  =============

The worst setup path runs from ``wb_in_valid[1]`` to a clock gate's enable
in the south writeback station, and the worst hold path from a south
writeback bank flop to the raster port's scan input.

Flat timing and scan shift
--------------------------

``python3 tests/flat_timing.py --jobs 2`` (flat-timing-2, 331 s):

=====  ======  =========  ========  ===========  =========  ===========
Mode   Corner  Setup WNS  Hold WNS  Hold misses  Skew, clk  aclk to clk
=====  ======  =========  ========  ===========  =========  ===========
func   SS      +18.9 ps   +10.1 ps  0            73.2 ps    35.4 ps
func   FF      +220.5 ps  -8.5 ps   736          54.0 ps    15.8 ps
shift  SS      +864.8 ps  +11.1 ps  0            73.2 ps    35.4 ps
shift  FF      +903.7 ps  -5.1 ps   97           54.0 ps    15.8 ps
=====  ======  =========  ========  ===========  =========  ===========

The clock skew check passes. Every flat hold miss lies on the export and
retire inputs of the slices, which come from the top's input ports: at FF
the worst is -8.5 ps into ``u_slice6`` through its input buffer. Sign-off,
which times the slices through their views, passes the same paths, so the
slice needs more hold margin at those inputs than its budget gives.

``make scan-shift-top`` (scan-shift-top-2, 429 s): PASS, nine chains of
47,039 flops in all.

``make -C flow/top abstract`` (171 s) wrote the top's LEF and its three
Liberty views from this build, one corner a session. Without the ports'
driving cell the sessions read setup +31.7 ps and hold +11.1 ps at SS, and
hold +3.0 ps at FF.

Not closed here
---------------

- equiv and rtl: each top chain passes the top's head flops before
  slice k's first scan input. A development build that fed each slice
  straight from its scan port, as the RTL does, missed setup by 287 ps
  after the clock tree stage's repair on the 600 um run from the north
  edge to slice 0 (a 472 ps input budget), so it was stopped and the
  stitching kept as it was.
- Flat hold at FF on the slices' export and retire inputs (above).
- The power grid's feed points model each 19 um bump pad as points on its
  straps where the rail's M8 passes under it; the package's own drop above
  the pads is outside the limit.
