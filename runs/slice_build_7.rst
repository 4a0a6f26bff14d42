Slice build 7: straps at the far row ends
=========================================

The slice was rebuilt from its power grid at 8 threads
(``make -C flow/slice gds views``) on the scripts of commit 806effa, after
slice-signoff-7 missed the static IR drop limit (runs/slice_build_6.rst).

Cause
-----

The drop files of slice-signoff-7 put every instance above 0.99% of drop
at x 37.5 to 38.9 um, the east end of the rows between the SRAM columns at
x 22.5 to 30.8 um and x 41.0 to 49.4 um. Those rows run from x 32.83 to
38.99 um between the two keep-outs. The core grid's M5 straps are 5.4 um
apart; the pair at x 33.7 to 34.0 um crosses these rows, and the next pair,
at x 39.3 um, falls in the keep-out of the eastern column and is cut there.
The row ends were 4.4 um from any strap, fed on M1 and M2 rails 18 nm wide.
The SRAM clock pins face west, so each SRAM clock buffer of that column sits
there, and the tree builder's buffers gather beside them::

    clkbuf_4_11_0_clk_regs,VDD,M1,38.4480,78.0300,0.692581
    clkbuf_sram_u_data_ram7,VDD,M1,38.5560,161.7300,0.693115
    clkbuf_sram_u_data_ram3,VDD,M1,38.2860,83.9700,0.693151
    clkbuf_sram_u_data_ram3,VSS,M1,38.2860,83.7000,0.010030

Fix
---

After the grid is built, the power grid stage measures, for each row, the
distance from each of its ends to the nearest M5 strap of each supply that
spans the row. Any end farther than half a pitch (2.7 um) gets a strap pair
of its own, its outer edge 0.5 um inside the row end, and the grid is built
again. Four row ends qualified::

    row end at x 75.384 um: extra strap pair from 74.572 um
    row end at x 20.412 um: extra strap pair from 19.600 um
    row end at x 38.988 um: extra strap pair from 38.176 um
    row end at x 51.408 um: extra strap pair from 51.908 um

The new VDD straps stand at x 19.73, 38.31, 52.04 and 74.70 um and the VSS
straps 0.19 um west of each, full height. The power grid stage reports every
shape of both nets connected.

The ECO stage's helpers (extraction, wire splitting, the reroute and its
marker count) moved to a shared file with no change of logic.

Figures
-------

Flow (logs of this build): global route repair setup +5.1 ps at SS, 0
router markers; after the ECO, extracted: setup +24.3 ps at SS, hold
+6.0 ps at SS and +7.2 ps at FF, no slew or load violator, register clock
slew 50.2 ps at SS.

Whole sign-off (``signoff run signoff/smm_slice.toml -j 4 --record``):

==============================  ================  ================
Sign-off figure                 slice-signoff-7   slice-signoff-8
==============================  ================  ================
Setup WNS at SS                 +25.9 ps          +34.3 ps
Hold WNS                        +7.6 ps           +6.0 ps
Static drop VDD, VSS            1.06%, 1.43%      0.38%, 0.39%
Cell area                       4,374 um2         4,392 um2
Power                           101.1 mW          101.2 mW
==============================  ================  ================

slice-signoff-8 failed one item only, the pending row of the IR miss, which
sign-off reports once nothing fails under it::

    FAIL  ir           2 of 3 items passed, 327 s
            fail pending/*: nothing fails under the pending row smm_slice:ir: remove the row

The row was removed and the whole sign-off run again as slice-signoff-9
(below).

slice-signoff-9, the whole sign-off again with that row gone
(runs/slice_signoff_9.txt)::

    SIGNOFF PASS smm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice is signed off on this build: setup +34.3 ps at SS, hold
+6.0 ps, static drop 0.38% on VDD and 0.39% on VSS, DRC and LVS clean,
every electrical, clock and port skew item within its limit.
Port skew 25.7 ps at TT (35.3 ps at SS) against 47.15 ps; register clock
slew 44.7 ps at TT against 60 ps.
