Slice clock tree: the skew behind closure-6's flat skew miss
============================================================

closure-6 (commit dbd682c) missed the 100 ps skew through the hierarchy
by 2.1 ps at SS; each slice's registers spanned 94.7 ps once routed and
extracted. Both ends of that span come from the slice's clock tree stage
(flow/slice/cts.tcl):

- Earliest, ``u_merge.lane_depth[503]``, 32 ps before the mean at
  sign-off: the tree builder had hung it directly on the level-3 branch
  net ``clknet_3_5_0`` of the ``u_x0_gate`` tree, one buffer above the
  leaves that clock the gate's other registers, and the split of commit
  19dc60c moved it, 52.7 um from the branch buffer, to a buffer of its
  own fed from the level above, which kept it one buffer early.
- Latest, ``u_merge.g_x3_quad[3].x3_mask[0]``, 62 ps after the mean: the
  tree builder's delay buffer ``delaybuf_1_clk``, a BUFx12, fed the four
  X3 clock gates, the writeback station's data gate and one more delay
  buffer (to the ``u_alloc`` beat gate) over 108 um of height, 37.8 fF at
  53 ps of slew at SS at the clock tree stage; the X3 gates' outputs came
  59 to 67 ps after their inputs against about 28 ps for the other gates.

Changes (this commit):

- A far flop on a branch net (one that also drives buffers) now moves to
  the nearest leaf below that branch, at the leaves' depth.
  ``lane_depth[503]`` lands 2.5 um from the buffer of
  ``clknet_leaf_55_u_merge.u_x0_gate.gated_clk``.
- A net of two or more clock gates and buffers only, with a load more
  than 45 um from its buffer, splits in two by position as a leaf of
  flops does. ``delaynet_1_clk`` gives 3 of its 6 loads to
  ``clkbuf_gates_0``.

Judged at the clock tree stage on closure-6's placed slice (stages
through placement reused; 8 threads, as the flow pins them):

==================================================  ==============  ==============
Clock tree stage, SS, placement parasitics          closure-6       this change
==================================================  ==============  ==============
Register clock arrival (the stage's own report)     272.9 to 347.9  296.7 to 340.7
Spread                                              75.0 ps         44.0 ps
Port registers, worst from the mean                 -33.4 ps        +20.9 ps
Setup WNS, hold WNS at SS after the stage's repair  +7.1, +10.1 ps  +2.5, +17.7 ps
Hold WNS at FF                                      +8.4 ps         +6.7 ps
==================================================  ==============  ==============

A probe with the clock wires at M5's RC read the span as 80.5 ps before
and 47.7 ps after; the latest registers are still the X3 quad 2 bank, now
33 ps after the mean. The stage's setup WNS is 4.6 ps lower; the route and
ECO stages repair setup (closure-6's slice went from +7.1 ps here to
+29.2 ps after its ECO). The refactored script wrote a ``cts.odb`` equal,
by digest, to the one of the script as judged.

Slice build with the change (slice-cts-skew-1)
----------------------------------------------

The same scratch build went on through route, ECO, final, views and GDS
with the committed scripts (8 threads):

- route: setup +16.6 ps at SS (closure-6: +7.9 ps), hold +18.7 ps at SS
  and +7.6 ps at FF, no overflow, no router marker, 1,421 s;
- ECO: one round was enough (closure-6 took two); its margins::

    pass func setup at slow: 28.0 ps, at least 10.0 ps
    pass func hold at slow: 14.4 ps, at least 5.0 ps
    pass func hold at fast: 8.0 ps, at least 5.0 ps
    pass shift setup at slow: 9093.2 ps, at least 10.0 ps
    pass shift hold at slow: 32.1 ps, at least 5.0 ps
    pass shift hold at fast: 10.1 ps, at least 5.0 ps
    pass func register clock slew at typical (u_retire.retire_data[8]$_DFF_P_/CLK): 25.7 ps, at most 57.0 ps

  in 1,337 s against closure-6's 2,728 s.

``signoff run signoff/smm_slice.toml -j 8 --record`` on it, in a clone of
this commit with the build's Liberty views copied into views/smm_slice/,
gave::

    SIGNOFF PASS smm_slice: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with the register clock skew at SS at 54.0 ps (closure-6: 94.7 ps), port
skew 28.4 ps, clock slew 25.7 ps at TT, setup +28.0 ps, hold +8.0 ps at FF,
wire length 329,194 um. The record renewed the slice rows of
runs/signoff.csv, and the three Liberty views are committed from this
build; the LEF abstract is unchanged.

Not yet run: the top on these slice views, flat timing (so the skew
through the hierarchy with this slice is not known), and a closure run.
