Slice build 6: rebudget, one tie cell an SRAM, gated branch trim
================================================================

The slice was rebuilt from global placement at 8 threads
(``make -C flow/slice views gds``) after three changes:

- The one rebudget of the slice constraint set: the hold budget of
  ``export_valid``, ``export_data`` and ``retire_ready`` went from 0 to
  -20 ps (record: Slice constraint rebudget).
- Each SRAM's write mask gets a tie cell of its own before global
  placement. Synthesis had left all 704 mask pins on one TIEHI, a net that
  only just met the slew limit (runs/slice_eco_2.rst).
- The clock tree stage takes a delay buffer off a gated branch whose port
  registers come late (below).

First build (slice-signoff-6)
-----------------------------

The first build named each new tie net as its tie cell. A Verilog module
cannot hold a net and an instance of one name, so sign-off's Yosys read of
the final netlist stopped::

    ERROR run: yosys exited with 1: .../layout/final.v:95137: ERROR: Failed
    to detect width for identifier \mask_tie_0!

and the parasitics group found the eleven nets without parasitics. The
groups behind that read (gatesim, equiv, rtl, structure, crossings, power,
ir) failed with it. The nets are now named ``mask_high_N``.

The same run failed the port skew once::

    fail port_skew/func/SS/clk: 0.049792 ns (at most 0.04715),
    u_alloc.beat_data[56]$_DFF_P_/CLK at 0.3512, mean 0.3014

The allocate beat registers sit behind ``u_alloc.u_beat_gate``, whose
branch the tree builder had delayed by two BUFx12 delay buffers to match
the other gated branches. Estimated after the tree, those 128 port
registers were 35.5 ps late on average and the worst 39.6 ps, and routing
and the ECO took the worst to 49.8 ps. Earlier builds of the same scripts
passed at 36.3 ps, so the margin had been luck.

Fix
---

After the ungated trunk is trimmed, the clock tree stage looks at every
delay buffer that the tree builder inserted. One comes off when the port
registers below it are on average more than 20 ps late at SS and every one
of them stays within 30 ps of the mean without it. In this build that
took ``delaybuf_0_clk`` off (39.8 ps) and the worst port register after
the tree moved to +25.5 ps (``u_retire.credits_owed[5]``). A test run of the
stage on the first build's placement showed the same choice before the
rebuild.

Figures
-------

Whole sign-off of the second build (``signoff run signoff/smm_slice.toml
-j 4 --record``, slice-signoff-7, runs/slice_signoff_7.txt): 27 groups
pass, ir fails.

==============================  ================  ================
Sign-off figure                 slice-signoff-5   slice-signoff-7
==============================  ================  ================
Setup WNS at SS                 +15.1 ps          +25.9 ps
Hold WNS                        +0.28 ps          +7.6 ps
Port skew at SS                 36.3 ps           23.6 ps
Clock slew at TT                50.7 ps           54.0 ps
Static drop VDD, VSS            0.95%, below 1%   1.06%, 1.43%
Cell area                       4,338 um2         4,374 um2
==============================  ================  ================

The drop is worst at two clock buffers side by side, the SRAM clock buffer
of ``u_data_ram3`` and the leaf buffer ``clkbuf_4_10_0_clk_regs``, on the
rows at y 83.7 um, whose stub between macros ends at x 38.9 um::

    clkbuf_sram_u_data_ram3,VSS,M1,38.2860,83.7000,0.010030
    clkbuf_4_10_0_clk_regs,VSS,M1,38.4480,83.7000,0.010030

The row stub is fed from far along M1, and the two buffers switch every
cycle. Keeping clock buffers off such stubs, or strapping them, is the next
fix; it needs a rebuild from placement. The miss stands in signoff/pending.
