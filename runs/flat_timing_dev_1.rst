Flat timing, development run 1
==============================

``python3 tests/flat_timing.py --top-db build/top/5_cts.odb --allow-estimate``
on the slice after its ECO (routed and extracted) and the top after its
clock tree, with the top's parasitics estimated from placement. Four
OpenSTA sessions (func and shift at SS and FF), three at a time, 16 to 17
minutes in all, about 3.3 GB a session. The top is not routed, so none of
these figures is a sign-off figure, and the run fails on setup, hold and
aclk skew.

=====  ======  =========  ========  ===========  ==========  ==========  ===========
Mode   Corner  Setup WNS  Hold WNS  Hold misses  Skew clk    Skew aclk   aclk to clk
=====  ======  =========  ========  ===========  ==========  ==========  ===========
func   SS      -173.1 ps  +12.5 ps  0            97.6 ps     164.9 ps    189.1 ps
func   FF      +153.3 ps  -7.1 ps   465          80.2 ps     133.2 ps    155.2 ps
shift  SS      +618.5 ps  +16.1 ps  0            97.6 ps     164.9 ps    189.1 ps
shift  FF      +744.3 ps  -3.4 ps   179          80.2 ps     133.2 ps    155.2 ps
=====  ======  =========  ========  ===========  ==========  ==========  ===========

- The setup miss runs from u_counters.error_flags (clk) to u_regs.axi_rdata
  (aclk), in one clk period.
- The hold misses at FF are the top's export input ports into every
  slice's gated export input registers (worst export4_data into u_slice4).
  Flat, the top's port budgets count from a register inside a slice, and
  the capture clock behind the clock gate comes about 60 ps later.
- Worst boundary slack, func: setup at SS -2.6 ps on u_slice0 and +23.1 ps
  on u_slice4, both through scan inputs timed with scan_en at 0, the other
  six +31.8 to +32.4 ps; hold at SS +12.5 to +12.8 ps and at FF -6.8 to
  -7.1 ps on every instance.
- The aclk skew comes from two pins, the flops of u_axi_reset_sync, about
  160 ps late.

The delay that each slice port group gets in this run, against its
present budget at SS, is the base for the rebudget once the top is
routed.

==============  ===============  ==============
Port group      Budget           Flat delay
==============  ===============  ==============
export in       450 ps           410 ps
export out      450 ps           333 ps
retire in       450 ps           406 ps
retire out      450 ps           337 ps
alloc in        350 ps           250 ps
cfg in          350 ps           172 ps
rst in          350 ps           256 ps
alloc out       350 ps           41 ps
stat out        350 ps           62 ps
wb in           520 ps           335 ps
wb out          520 ps           269 ps
==============  ===============  ==============

In shift mode the script holds scan_en at 1 on the scan flops' enables
and leaves the clock gates' test pins free, because OpenSTA passes no
clock through a clock gate whose test enable is held at 1. All 48,411
registers are then timed in both modes.

tests/design_figures.py on the same inputs: slice SLVT 8.8%, whole 8.5%,
channels between slices 9.9 to 10.1 um.

Bad inputs
----------

``python3 tests/flat_timing.py --top-db build/top/5_cts.odb --allow-estimate --self-test --jobs 2``
(6.5 minutes) runs the script on five bad inputs, and each stopped it::

    SPEF missing for u_slice5        FAIL u_slice5: no SPEF file .../absent.spef
    top SPEF given for u_slice5      FAIL u_slice5: .../top.spef is the SPEF of smm_top, not of smm_slice
    u_slice5 SPEF without one net    FAIL ... 1 loaded drivers have no parasitics, the first: u_slice5/u_merge.lane_depth\[480\]$_DFF_P_/QN
    slice netlist with a pin open    FAIL ... Warning 1651: ... _16752_ not connected to net u_slice0/_00529_.
    time limit of 20 s               FAIL sta ran past 20 s
    flat_timing self-test: PASS, all 5 bad inputs stopped the run
