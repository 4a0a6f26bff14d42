Slice ECO 3: no slew pin, clock slew kept, SIGNOFF PASS
=======================================================

``make -C flow/slice gds views`` at 8 threads reran the ECO, final, GDS and
views stages on the routed slice of slice-signoff-4. The whole sign-off
(``signoff run signoff/smm_slice.toml -j 3 --record``, 738 s) gave
SIGNOFF PASS smm_slice, 28 groups passed (runs/slice_signoff_5.txt). A
development run of the stage, whose script differed at least in one
comment, gave the same ECO figures to the tenth of a picosecond.

Cause
-----

The pin over the slew limit, ``u_wb_station.out_data[181]/D``, is not behind
a hold cell. A BUFx16f repeater at the south edge drives 150 um of wire
(35.6 fF) to the writeback station, and the pin read 319.3 ps on the routed
slice's own extraction, just under 320 ps. repair_design flags such a pin
on the extracted slew but sizes its repeaters on its own wire estimate, so
it left the net alone even at a 30% margin, and the ECO's reroute added 1 fF
and took the pin to 333 ps.

The reroute also moved a clock net: the leaf buffer of the X3 mask bank of
quad lane 3 (BUFx12 at 57, 87 um) drives five flops over about 60 um of
path, and rerouted jogs took its far pins from 56.3 to 60.4 ps of clock
slew at TT, against 60.

Fix
---

- Every input pin still above 85% of the slew limit after the repairs, and
  every far load (over 25 um) of a new hold cell, gets a BUFx4f halfway
  along its wire. The split runs after the hold repair, because the split
  halves carry no parasitics until the next extraction and read too fast
  (split first, the hold repair added two cells on out_data[61] and setup
  fell to -28.3 ps). This run split 5 nets.
- Before any repair, each leaf clock buffer that drives a register clock pin
  above 50 ps at the slow corner on the routed extraction goes up one drive
  size in place. One buffer qualified (BUFx12 to BUFx16f).
- The stage fails on any slew or capacitance violator at either corner on
  its final extraction, and on a register clock slew above 66 ps at the slow
  corner (60 ps at TT times 1.10, the lowest ratio of the two corners on the
  worst pins). Each check was run once on the previous ECO database and
  failed there (one violator; 66.8 ps).

===========================  ===============================  ========
Figure                       slice-signoff-4 slice-signoff-5
===========================  ===============================  ========
Setup at SS                  +17.7 ps                         +15.1 ps
Hold at SS                   +1.3 ps                          +0.28 ps
Slew violators (electrical)  1 (0.333 ns)                     0
Clock slew at TT             55.7 ps                          50.7 ps
===========================  ===============================  ========

Hold at SS is thin. The worst path (``wb_in_data[83]`` to
``u_wb_station.out_data[83]``) is not on a split net; its margin moved with
the reroute. The stage's own two-corner report reads -1.3 ps there, and
signoff, one corner a session, +0.28 ps. No stage check covers hold.
