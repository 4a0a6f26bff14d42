Closure runs
============

A closure run is one ``make signoff`` from a clean checkout with an empty
build folder. It builds both levels to GDS, runs the sign-off command at
both levels and every own check, and writes ``build/closure/summary.txt``
(each step's result and time) and ``build/closure/stages.tsv`` (each flow
stage's time, figures and output digests, from the stage records). The
flow's thread counts are fixed in the flow Makefiles (8 for the slice, 10
for the top). Each run below was made in a fresh clone of the repository
at the commit named, on this machine, at a path other than the working
copy's.

closure-1, commit 6677eee
-------------------------

The slice ECO stage missed the clock slew margin, so the run stopped after
the slice flow (four-state and lanes passed)::

    pass func setup at slow: 16.3 ps, at least 10.0 ps
    pass func hold at slow: 12.6 ps, at least 5.0 ps
    pass func hold at fast: 7.3 ps, at least 5.0 ps
    FAIL func register clock slew at typical (u_merge.lane_depth[503]$_DFF_P_/CLK): 58.7 ps, at most 57.0 ps

The flop hung on a branch net of ``u_x0_gate`` 52 um from its buffer, and
the clock tree's split of far loads covered only nets that drive flops
alone. The next worst register clock pin read 26.9 ps. The split now also
moves the far flops of a net that drives buffers or clock gates to a
buffer of their own (commit 19dc60c).

closure-2, commit 19dc60c
-------------------------

=================  ==============  ========  ===================================
Step               Result          Time (s)  Last line
=================  ==============  ========  ===================================
four-state         PASS            5         four_state: PASS
lanes              PASS            20        lanes: PASS
slice-flow         PASS            4630
slice-signoff      FAIL            550       failed: slack, record
scan-shift-slice   PASS            30        scan_shift: PASS
top-flow           FAIL            4180      stage 6_eco: FAILED after 1601 s
others             not run                   a step they need failed
=================  ==============  ========  ===================================

The slice ECO stage ran two rounds (the first left setup at +8.5 ps) and
ended with setup +15.2 ps, hold +13.8 ps at SS and +8.4 ps at FF and a
register clock slew of 27.0 ps at TT. Sign-off of the same build found
hold short on two writeback inputs::

    hold/func/FF  -0.005101 ns (at least 0), wb_in_data[105] to u_wb_station.out_data[105]$_DFF_P_/D
    hold/func/SS  -0.000896 ns (at least 0), wb_in_data[103] to u_wb_station.out_data[103]$_DFF_P_/D
    fail wire_length_um: 3.2979e+05, recorded as 3.1734e+05 (within 6.35e+03)

The port budgets refer to the register nearest the mean clock arrival,
which the constraints pick from the parasitics loaded when they are read.
Sign-off reads them after its extraction. The ECO stage and the margins
script read them before it, and picked ``u_merge.data_write_data[133]``
where sign-off picked ``u_merge.x2_depth[9]``, 14 ps earlier at FF. The
same path read:

=================================  ================================  ==========
Session                            Register picked                   Hold, FF
=================================  ================================  ==========
two corners, constraints first     u_merge.data_write_data[133]      +8.8 ps
two corners, extraction first      u_retire.skid_data[12]            -5.3 ps
one corner, extraction first       u_merge.x2_depth[9]               -5.1 ps
sign-off                           u_merge.x2_depth[9]               -5.1 ps
=================================  ================================  ==========

The top's ECO stage failed its margins on the same fault (hold +3.6 ps at
FF in the old script). With the corrected script (commit c939bb5: the ECO
stage extracts first, the margins script loads the extraction first and
times one corner a session) the margins of this build read as sign-off
does: the slice misses hold (-0.9 ps at SS, -5.1 ps at FF) and the top's
ECO database passes (setup +26.5 ps, hold +18.5 ps at SS and +9.5 ps at
FF, shift hold +33.9 and +10.4 ps, register clock slew 28.6 ps at TT).

The wire length rose 3.9% over the recorded figure, from the input port
buffers and the split clock nets; the record group compares against
runs/signoff.csv, which a passing run renews.

closure-3, commit c939bb5
-------------------------

The slice's route stage ended with setup +33.4 ps and hold +1.1 ps at SS
and -3.0 ps at FF on its own extraction, now timed as sign-off does. The
ECO stage's hold repair then stopped on one writeback input::

        0 |  0 |  0 | 0 | +0.0% | -13.908 | -17.957 | u_wb_station.out_data[1]$_DFF_P_/D
    final |  0 | 43 | 0 | +0.0% |  -2.956 |  -2.956 | u_wb_station.out_data[105]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path is ``wb_in_data[105]``, its port buffer ``input791`` and a BUFx3
repeater driving 21 fF of wire to the register, with 223 ps of setup slack
at SS. A pad behind the repeater would drive the long wire, and the repair
does not go back to the port buffer's net. With no way to reach the +5 ps
margin in a second round, the run was stopped in the ECO stage. The top's
hold padding, which puts a delay cell behind a port buffer or at the
register pin, was moved to ``flow/common/hold.tcl`` and runs in the slice
ECO stage after the hold repair (commit bd862e2). Tried on closure-3's
routed database with its own extraction, it added 13 cells and gave hold
+11.5 ps at SS and +8.1 ps at FF with setup unchanged at +33.4 ps.

The build of closure-3 was then taken on from its route stage with the
scripts of commit bd862e2 (``make signoff`` in the same clone, which runs
again only the stages whose inputs changed). That run is not a closure run
from an empty build folder.

closure-3 taken on, commit bd862e2
----------------------------------

The ECO stage's first round added 18 hold pads and ended with setup
+29.0 ps at SS and hold +8.4 ps at SS and +3.6 ps at FF on its own
extraction, short of the +5 ps margin, so a second round ran in the same
session. Its repair_design after the hold repair stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_29368_/Y'
    and net '_13850_' at grid (13395, 56715): found route to 1 pins, expected 2

Reading the round's SPEF back also gave 234 warnings (STA-1652) on the
nets of the hold pads, which shared their names with the pads, so those
nets had lost their parasitics.

Commit ae07da9 ran the second round in a session of its own, read from the
first round's database and SPEF, and named the pads' nets apart before the
database is saved (slice and top). The second round, run alone on this
build, stopped with the same error on the same net, so the shared session
was not the cause. The slice's ECO round has no repair_design after the
hold repair since commit 60dad81: slow wires and far loads of hold cells
are split by ``split_wires``, as at the top. On this build the second
round then added 6 pads, split no wire, and ended with setup +28.7 ps at
SS and hold +9.8 ps at SS and +7.4 ps at FF; the margins script found::

    pass func setup at slow: 29.2 ps, at least 10.0 ps
    pass func hold at slow: 9.3 ps, at least 5.0 ps
    pass func hold at fast: 8.3 ps, at least 5.0 ps
    pass shift setup at slow: 9092.5 ps, at least 10.0 ps
    pass shift hold at slow: 29.2 ps, at least 5.0 ps
    pass shift hold at fast: 8.6 ps, at least 5.0 ps
    pass func register clock slew at typical (u_retire.retire_data[8]$_DFF_P_/CLK): 27.6 ps, at most 57.0 ps

Sign-off of that slice failed only the record group::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.3001e+05, recorded as 3.1734e+05 (within 6.35e+03)

The ECO's second round and the hold pads moved the wire length by +4.0%
from build 8's. ``signoff run signoff/smm_slice.toml --record`` on the same
build gave SIGNOFF PASS and renewed the slice rows of runs/signoff.csv
(cell area 4355.7 um2, wire length 330,010 um, power 100.98 mW, setup
+29.2 ps, hold +8.3 ps), committed in dbd682c.

closure-4, commit ae07da9
-------------------------

Started from an empty build folder; stopped by hand in the slice ECO
stage's first round once the second round had failed as above on the
closure-3 build, which it would have met too.

closure-5, commit 60dad81
-------------------------

Started from an empty build folder. The slice flow passed in 78 minutes,
beside the closure-3 build's ECO and sign-off; every stage's outputs
(synthesis to GDS, views included) equal those of the closure-3 build
taken on with the same scripts. The run was stopped by hand as the top
flow began: its slice sign-off could only fail the record group, which
the record renewal above now covers. Its slice LEF and Liberty views are
the ones committed in views/smm_slice/.

closure-6, commit dbd682c
-------------------------

``make signoff`` from an empty build folder in a fresh clone, thread
counts as pinned in the flow Makefiles, 3 hours 5 minutes. Its summary,
stage table and every stage's record (digests, seconds, figures) are in
runs/closure_6/, with the layout pictures of both levels::

    four-state         PASS                   5 s
    lanes              PASS                  20 s
    slice-flow         PASS                4525 s
    slice-signoff      PASS                 605 s  SIGNOFF PASS smm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan-shift-slice   PASS                  40 s
    top-flow           PASS                4780 s
    top-signoff        PASS                1805 s  SIGNOFF PASS smm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-shift-top     PASS                 410 s
    scan-inputs        PASS                   5 s
    flat-timing        FAIL (exit 1)        345 s
    design-figures     PASS                   5 s

Both sign-offs passed with the record group comparing against
runs/signoff.csv and, at the slice, the rebuilt group comparing the
committed views. The lock group had nothing to compare in the clone's
folder; run from the project's own folder on the same build,
``signoff run signoff/smm_slice.toml --release`` gave SIGNOFF PASS with
the lock group passing (30 passed). Every slice stage's outputs equal
those of closure-5 and of the taken-on closure-3 build.

Both ECO stages met the closure margins on their own extraction: the
slice, after two rounds, setup +29.2 ps at SS, hold +9.3 ps at SS and
+8.3 ps at FF (shift: +29.2 and +8.6 ps), register clock slew 27.6 ps at
TT; the top setup +12.7 ps at SS, hold +15.4 ps at SS and +8.2 ps at FF
(shift: +35.3 and +10.4 ps), register clock slew 27.5 ps at TT.

Flat timing failed on two counts::

    flat_timing: FAIL slack under the closure margin: hold 5.0 ps in shift at fast, under +5 ps
    clock_skew: FAIL over 100 ps: within clk, registers and SRAMs 102.1 ps in func at slow;
    within clk, registers and SRAMs 102.1 ps in shift at slow

- Hold in the shift mode at FF is +4.96 ps, 0.04 ps under the margin, at
  u_slice6's ``export_*`` inputs (``export6_data[350]`` to
  ``u_slice6/u_merge.lane_depth[287]``). An earlier version of this record
  also named a path inside the top from ``clk`` to ``aclk``
  (``u_counters/error_flags[1]`` to ``u_regs/axi_rdata[1]``); that path is
  the first in the session's paths.txt and reads +11.7 ps. The top's own
  ECO stage read +10.4 ps in that mode and corner on the slice views.
- The skew within ``clk`` is 102.1 ps at SS against 100 ps (75.9 ps at
  FF). The eight slices' registers span 94.7 ps each and the instances lie
  within 7.4 ps of each other. Inside the slice the earliest register is
  ``u_merge.lane_depth[503]`` (32 ps before the mean): the clock split of
  commit 19dc60c moved it, 52 um from its branch buffer under the
  ``u_x0_gate`` clock gate, to a buffer of its own fed from that branch,
  so it passes two buffers fewer than the gate's other registers. The
  latest is ``u_merge.g_x3_quad[3].x3_mask[0]`` (62 ps after the mean): its
  clock gate and five others hang on the tree builder's ``delaybuf_1_clk``
  (BUFx12 driving 45.8 fF at 61.4 ps of slew), and the gate's output comes
  66.6 ps after its input against about 35 ps elsewhere. Both are in the
  slice's clock tree stage, so the fix is there, and a new closure run
  follows it.

Both misses are listed in signoff/pending as project rows. Worst boundary
slack of each instance, flat, in ps:

========  =======  =======  =======  =======  ========  ========
Instance  func SS  func SS  func FF  func FF  shift SS  shift FF
          setup    hold     setup    hold     hold      hold
========  =======  =======  =======  =======  ========  ========
u_slice0  38.1     41.8     256.2    8.1      41.2      7.4
u_slice1  36.5     43.3     255.1    9.2      42.6      8.5
u_slice2  39.3     40.7     257.9    6.2      40.1      5.5
u_slice3  33.1     47.1     252.8    11.7     46.4      11.1
u_slice4  37.8     42.1     256.0    8.2      41.4      7.5
u_slice5  36.0     43.6     254.8    9.2      42.9      8.5
u_slice6  39.2     40.2     258.0    5.6      39.6      5.0
u_slice7  31.9     48.0     252.2    12.1     47.3      11.4
========  =======  =======  =======  =======  ========  ========

The top's ``7_final`` record shows setup -571.4 ps at SS: its last
figures were those of a diagnostic with the scan paths timed at the
functional period. Since this run the diagnostic's lines carry a prefix,
so the record keeps the functional figures (+12.8 ps).

closure-8, commit 12ba775
-------------------------

Between closure-6 and this run the slice's clock tree changed (commit
837a106, runs/slice_cts_skew_1.rst) and the top began to pad and judge
hold into the slices' inputs 16 ps above its own margins (commit 12ba775).
The reason for the second: flat timing of closure-6's top with the new
slice (a scratch run, not recorded as a run of its own) met the skew
(63.8 ps at SS) but read hold +3.0 ps at u_slice6's export inputs in
``func`` at FF, where the top on the slice views read +17.97 ps. The
slice's fast view gives shorter hold arcs than the slice's own worst path
to the pin (``export_data[18]``: 102.8 ps in the view, 116.0 ps on the
path), and over the export and retire inputs of all eight instances the
gap was 12.5 to 15.0 ps.

closure-7, of commit 79b2bff, was started and stopped by hand in its
slice flow once commit 12ba775 was ready. closure-8 is a clean run of its
own, 2 hours 53 minutes. Summary, stage table, stage records and the placement
pictures of both levels are in runs/closure_8/::

    four-state         PASS                   5 s
    lanes              PASS                  20 s
    slice-flow         PASS                3335 s
    slice-signoff      PASS                 555 s  SIGNOFF PASS smm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan-shift-slice   PASS                  40 s
    top-flow           PASS                5165 s
    top-signoff        PASS                1860 s  SIGNOFF PASS smm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-shift-top     PASS                 410 s
    scan-inputs        PASS                   5 s
    flat-timing        FAIL (exit 1)        355 s
    design-figures     PASS                   5 s

Both sign-offs passed with their record groups comparing against
runs/signoff.csv, and the slice's rebuilt group found the built LEF and
Liberty views equal to the committed ones. Every slice stage's outputs
equal those of the slice-cts-skew-1 build (commit 837a106), views and GDS
included, so the committed views are this run's.

The top's ECO stage met every margin on its own extraction, the new
check included::

    pass func setup at slow: 16.0 ps, at least 10.0 ps
    pass func hold at fast: 7.1 ps, at least 5.0 ps
    pass func hold at fast into block inputs (u_slice7/clk): 28.3 ps, at least 21.0 ps
    pass shift hold at fast: 6.0 ps, at least 5.0 ps
    pass shift hold at fast into block inputs (u_slice6/retire_ready): 29.4 ps, at least 21.0 ps
    pass func register clock slew at typical (...): 25.3 ps, at most 57.0 ps

The block-input check takes every input pin of a slice, its ``clk`` pin
too, whose hold slack is that of the paths the slice launches; the check's
label names an input pin either way.

Flat timing met the skew and every slice boundary, and failed on one path
of the top::

    flat_timing: FAIL slack under the closure margin: hold 3.2 ps in func at fast, under +5 ps
    clock_skew: PASS

=====  ======  =========  ========  ==========================================
Mode   Corner  Setup WNS  Hold WNS  Skew within ``clk`` (registers and SRAMs)
=====  ======  =========  ========  ==========================================
func   SS      +19.2 ps   +18.4 ps  62.8 ps
func   FF      +239.1 ps  +3.2 ps   47.0 ps
shift  SS      +860.8 ps  +18.4 ps  62.8 ps
shift  FF      +902.8 ps  +6.4 ps   47.0 ps
=====  ======  =========  ========  ==========================================

The miss is ``wb_in_valid[0]`` to ``u_wb_south/out_valid[0]``: +3.18 ps
flat against +7.07 ps at the top. An input port's budget counts from the
register nearest the mean clock arrival; the top alone leaves the slices'
registers out of that mean and flat timing takes them in, so the two pick
other registers, and here the top's pick (``u_spine_mid/stat_error_out[4]``,
426.78 ps early arrival at FF) came 4.6 ps after flat timing's (a u_slice6
register, 422.17 ps). The top's hold pad could not go on the port's net,
which also feeds column 0's clock gate enable (44.3 ps of setup slack at
SS). Commit 6eb6cfa pads every other path from an input port 8 ps above
the top's margins, pads a short register at its own pin where the port's
net has no room, and judges such paths to +13 ps in the ECO stage; that
check fails on closure-8's top at +7.1 ps, and a probe pad round on
closure-8's final top added 101 pads, none held back, worst port hold
+16.0 ps. The miss stays in signoff/pending.

Worst boundary slack of each instance, flat, in ps:

========  =======  =======  =======  =======  ========  ========
Instance  func SS  func SS  func FF  func FF  shift SS  shift FF
          setup    hold     setup    hold     hold      hold
========  =======  =======  =======  =======  ========  ========
u_slice0  42.3     47.0     260.7    14.4     47.8      17.6
u_slice1  40.7     48.8     259.6    15.5     50.5      18.7
u_slice2  43.4     45.6     261.7    13.0     47.4      16.2
u_slice3  36.9     53.0     256.5    15.3     54.8      15.3
u_slice4  41.9     43.5     260.5    13.4     43.5      16.6
u_slice5  40.2     49.1     259.4    15.7     50.9      18.9
u_slice6  43.6     45.2     262.2    12.1     47.0      15.3
u_slice7  35.5     54.4     255.7    10.7     56.1      10.7
========  =======  =======  =======  =======  ========  ========

Sign-off figures: slice setup +28.0 ps at SS, hold +8.0 ps at FF and
+14.4 ps at SS, register clock skew 54.0 ps, port skew 28.4 ps at SS,
clock slew 25.7 ps at TT, static drop 0.402% VDD and 0.433% VSS, 101.0 mW;
top setup +16.0 ps at SS, hold +7.1 ps at FF and +25.6 ps at SS, static
drop 0.903% VDD and 0.783% VSS, 827.7 mW, wire 449,084 um. Scan shift of
both levels, four-state, lanes, the scan-input proof and the design
figures passed.

Commit 6eb6cfa: top-test-1 and closure-9
----------------------------------------

top-test-1 is the top flow of commit 6eb6cfa (``make -C flow/top gds``) in
another clone on a copy of closure-8's slice folder, at a lower priority
beside closure-9. Its clock tree stage added 3,707 hold pads (3,292 on
closure-8) with the port allowance, and global routing ended with no
overflow (setup +33.6 ps at SS, hold +11.3 ps at FF after the route
stage). The ECO stage's margins failed one check::

    pass func setup at slow: 41.6 ps, at least 10.0 ps
    pass func hold at fast: 8.8 ps, at least 5.0 ps
    FAIL func hold at fast into block inputs (u_slice7/clk): 17.6 ps, at least 21.0 ps
    pass func hold at fast from input ports (to u_wb_south/g_column[1].bank[255]$_DFF_P_/D): 18.5 ps, at least 13.0 ps

The path runs from u_slice7's outputs to ``u_wb_north/g_column[1].bank[220]``:
the block check judges paths that a slice launches through its clock pin,
but the hold pads gave the allowance only to paths ending at a slice pin.
The slice's view is as optimistic on its outputs (on closure-6, hold from
the ``stat_*`` outputs read +35.7 ps at the top and +22.9 ps flat), so
commit 38ae5a5 gives the allowance to paths that start at a slice too. A
probe pad round on top-test-1's ECO database then added 34 pads, and the
block check's worst read +24.2 ps and the port paths' +18.0 ps (on the
pads' unrouted nets).

closure-9, a clean run of 6eb6cfa, was stopped by hand in its top ECO
stage once commit 38ae5a5 was ready; its slice stages equal closure-8's.
Its clock tree stage's database differs from top-test-1's, made of the
same inputs. A clean run of 38ae5a5 was started next; the machine stopped
in its slice flow, so it left no result, and closure-10 is the clean run
of commit 8e90fef (the same flow scripts) started after that.

Commit 38ae5a5: top-test-2
--------------------------

top-test-2 is the top flow of commit 45485ea, whose flow scripts equal
38ae5a5's, on a copy of closure-8's slice folder, at a lower priority in
another clone; the machine stopped it in its route stage, and it went on
at commit 8e90fef (the same scripts) from the clock tree database it had
written. Its clock tree stage added 3,721 hold pads, and the route stage
ended with no overflow and no router marker (setup +32.1 ps at SS, hold
+10.7 ps at FF). The ECO stage found no hold place short of its margins,
split seven wires for slew, and met every margin on its own extraction::

    pass func setup at slow: 42.3 ps, at least 10.0 ps
    pass func hold at fast: 10.0 ps, at least 5.0 ps
    pass func hold at fast into block inputs (u_slice6/retire_ready): 28.5 ps, at least 21.0 ps
    pass func hold at fast from input ports (to u_wb_south/out_valid[0]$_DFF_P_/D): 16.4 ps, at least 13.0 ps
    pass shift hold at fast: 10.0 ps, at least 5.0 ps
    pass shift hold at fast into block inputs (u_slice6/retire_ready): 27.0 ps, at least 21.0 ps
    pass shift hold at fast from input ports (to u_wb_south/out_valid[0]$_DFF_P_/D): 14.9 ps, at least 13.0 ps
    pass func register clock slew at typical (u_regs/write_data[6]$_DFFE_PP_/CLK): 28.6 ps, at most 57.0 ps

Flat timing of its final top with closure-8's slice (``python3
tests/flat_timing.py --slice-db ... --top-db ... --jobs 3``, 373 s) passed
in both modes at both corners::

    flat_timing: PASS
    clock_skew: PASS

=====  ======  =========  ========  ==========================================
Mode   Corner  Setup WNS  Hold WNS  Skew within ``clk`` (registers and SRAMs)
=====  ======  =========  ========  ==========================================
func   SS      +34.5 ps   +18.4 ps  63.4 ps
func   FF      +232.5 ps  +8.0 ps   47.8 ps
shift  SS      +857.5 ps  +18.4 ps  63.4 ps
shift  FF      +901.2 ps  +8.0 ps   47.8 ps
=====  ======  =========  ========  ==========================================

The worst slice boundary was u_slice6's hold in ``func`` at FF, +10.8 ps.
top-test-2 is not a closure run: its slice is a copy, and the top does not
repeat exactly (see "Repeatability").

closure-10, commit 8e90fef
--------------------------

One ``make signoff`` of commit 8e90fef (the flow scripts of 38ae5a5) from
a clean checkout with an empty build folder, 3 hours 5 minutes. Summary,
stage table and stage records are in runs/closure_10/; its placement
pictures equal closure-8's byte for byte, since both levels' placement
stages wrote equal outputs::

    four-state         PASS                   5 s
    lanes              PASS                  20 s
    slice-flow         PASS                3405 s
    slice-signoff      PASS                 670 s  SIGNOFF PASS smm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan-shift-slice   PASS                  35 s
    top-flow           PASS                5681 s
    top-signoff        FAIL (exit 1)       1995 s  SIGNOFF FAIL smm_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-shift-top     PASS                 595 s
    scan-inputs        PASS                   5 s
    flat-timing        PASS                 455 s
    design-figures     PASS                  10 s

Every slice stage's outputs equal closure-8's, views and GDS included.
The top equals closure-8's through placement and parts in the clock tree
stage (see "Top repeatability"). The top's ECO stage added one hold pad
(the routed top's extraction read +1.3 ps of hold at FF), split seven
wires for slew and met every margin on its own extraction::

    pass func setup at slow: 43.4 ps, at least 10.0 ps
    pass func hold at fast: 9.4 ps, at least 5.0 ps
    pass func hold at fast into block inputs (u_slice6/retire_ready): 28.2 ps, at least 21.0 ps
    pass func hold at fast from input ports (to u_wb_south/g_column[1].bank[255]$_DFF_P_/D): 25.3 ps, at least 13.0 ps
    pass shift hold at fast: 9.4 ps, at least 5.0 ps
    pass shift hold at fast into block inputs (u_slice6/retire_ready): 25.6 ps, at least 21.0 ps
    pass shift hold at fast from input ports (to u_raster_port/skid_data[54]$_DFFE_PP_/D): 23.5 ps, at least 13.0 ps
    pass func register clock slew at typical (u_wb_north/g_column[1].bank[220]$_DFF_P_/CLK): 25.9 ps, at most 57.0 ps

The top's sign-off failed one item of its record group, which compares
the main figures with runs/signoff.csv within 2% (of the period for a
slack)::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.043432, recorded as 0.024462 (within 0.0189)

Setup at SS came out 19.0 ps better than the recorded +24.5 ps (from a
top built before commits 12ba775 to 38ae5a5 changed the hold pads); every
other check of the top passed, and every own check passed. Flat timing
closed in both modes at both corners with the closure margins, the
worst hold being the slice's own (+8.0 ps at FF, as at sign-off)::

    flat_timing: PASS
    clock_skew: PASS

=====  ======  =========  ========  ==========================================
Mode   Corner  Setup WNS  Hold WNS  Skew within ``clk`` (registers and SRAMs)
=====  ======  =========  ========  ==========================================
func   SS      +35.4 ps   +18.4 ps  62.8 ps
func   FF      +225.6 ps  +8.0 ps   47.5 ps
shift  SS      +862.5 ps  +18.4 ps  62.8 ps
shift  FF      +903.6 ps  +8.0 ps   47.5 ps
=====  ======  =========  ========  ==========================================

aclk registers against their ``clk`` partners: 39.0 ps at SS, 26.4 ps at
FF. Worst boundary slack of each instance, flat, in ps:

========  =======  =======  =======  =======  ========  ========
Instance  func SS  func SS  func FF  func FF  shift SS  shift FF
          setup    hold     setup    hold     hold      hold
========  =======  =======  =======  =======  ========  ========
u_slice0  42.2     46.6     259.9    15.0     47.4      17.4
u_slice1  40.8     48.0     259.1    15.7     48.9      18.1
u_slice2  43.3     45.0     262.4    12.0     45.8      14.4
u_slice3  36.9     52.4     256.9    18.2     53.2      20.6
u_slice4  41.8     46.9     259.7    14.0     47.7      16.4
u_slice5  40.1     48.7     258.6    16.2     49.5      18.7
u_slice6  43.6     44.5     263.1    10.6     45.3      13.1
u_slice7  35.4     53.8     256.1    10.7     54.6      10.7
========  =======  =======  =======  =======  ========  ========

Sign-off figures: slice as closure-8 (setup +28.0 ps at SS, hold +8.0 ps
at FF, register clock skew 54.0 ps, clock slew 25.7 ps at TT, static
drop 0.402% VDD and 0.433% VSS, 101.0 mW); top setup +43.4 ps at SS, hold
+9.4 ps at FF and +27.7 ps at SS, register clock skew 45.5 ps, port skew
30.8 ps, clock slew 25.9 ps at TT, static drop 0.903% VDD and 0.783% VSS,
827.8 mW, wire 451,453 um, 31,412 placed cells of its own.

The record's setup figure moves with the top's build: +16.0 ps on
closure-8, +42.3 ps on top-test-2 (ECO stage), +43.4 ps here. Its cause
is the top's clock tree stage, which did not repeat (see "Top
repeatability"). The top's slack figures in runs/signoff.csv were renewed
from closure-10's build (``signoff run signoff/smm_top.toml --only slack
--record``), and the mirroring step of the top was made to repeat; a
clean run of both is next.

closure-12, commit 9ae7b5f
--------------------------

One ``make signoff`` of commit 9ae7b5f (the flow scripts of 3bbcf81)
from a clean checkout with an empty build folder, 2 hours 56 minutes.
Both levels give SIGNOFF PASS and every own script passes, so this is the
closure run. Summary, stage table and stage records are in
runs/closure_12/, and the layout pictures in runs/ are this build's::

    four-state         PASS                   5 s
    lanes              PASS                  20 s
    slice-flow         PASS                3285 s
    slice-signoff      PASS                 655 s  SIGNOFF PASS smm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    scan-shift-slice   PASS                  40 s
    top-flow           PASS                5290 s
    top-signoff        PASS                1955 s  SIGNOFF PASS smm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    scan-shift-top     PASS                 580 s
    scan-inputs        PASS                   5 s
    flat-timing        PASS                 400 s
    design-figures     PASS                   5 s

    closure: PASS

Every stage of both levels wrote outputs equal to closure-11's (23 stage
records), and the slice's equal closure-10's and closure-8's. The sign-off
figures of both levels equal closure-11's but for the bench's run time,
and flat timing's report differs from closure-11's only in the sessions'
run times. The top's ECO stage met every margin on its own extraction::

    pass func setup at slow: 42.3 ps, at least 10.0 ps
    pass func hold at fast: 10.0 ps, at least 5.0 ps
    pass func hold at fast into block inputs (u_slice6/retire_ready): 28.5 ps, at least 21.0 ps
    pass func hold at fast from input ports (to u_wb_south/out_valid[0]$_DFF_P_/D): 16.4 ps, at least 13.0 ps
    pass shift hold at fast into block inputs (u_slice6/retire_ready): 27.0 ps, at least 21.0 ps
    pass shift hold at fast from input ports (to u_wb_south/out_valid[0]$_DFF_P_/D): 14.9 ps, at least 13.0 ps
    pass func register clock slew at typical (u_regs/write_data[6]$_DFFE_PP_/CLK): 28.6 ps, at most 57.0 ps

=====  ======  =========  ========  ==========================================
Mode   Corner  Setup WNS  Hold WNS  Skew within ``clk`` (registers and SRAMs)
=====  ======  =========  ========  ==========================================
func   SS      +34.5 ps   +18.4 ps  63.4 ps
func   FF      +232.5 ps  +8.0 ps   47.8 ps
shift  SS      +857.5 ps  +18.4 ps  63.4 ps
shift  FF      +901.2 ps  +8.0 ps   47.8 ps
=====  ======  =========  ========  ==========================================

aclk registers against their ``clk`` partners: 36.1 ps at SS, 24.4 ps at
FF. Worst boundary slack of each instance, flat, in ps:

========  =======  =======  =======  =======  ========  ========
Instance  func SS  func SS  func FF  func FF  shift SS  shift FF
          setup    hold     setup    hold     hold      hold
========  =======  =======  =======  =======  ========  ========
u_slice0  43.1     45.1     260.9    13.2     46.2      16.0
u_slice1  39.9     48.6     258.4    15.9     49.7      18.6
u_slice2  42.6     45.6     261.4    12.4     46.7      15.2
u_slice3  35.9     53.1     255.9    18.9     54.2      21.6
u_slice4  42.7     45.5     260.7    12.2     46.6      15.0
u_slice5  39.5     49.0     258.2    16.1     50.1      18.9
u_slice6  43.3     44.5     262.4    10.8     45.6      13.6
u_slice7  34.5     54.4     255.2    19.2     55.5      19.2
========  =======  =======  =======  =======  ========  ========

Sign-off figures: slice as closure-8 and closure-10 (setup +28.0 ps at SS,
hold +8.0 ps at FF, register clock skew 54.0 ps, clock slew 25.7 ps at TT,
static drop 0.402% VDD and 0.433% VSS, 101.0 mW, 29,326 placed cells);
top setup +42.3 ps at SS (``retire7_ready`` into ``u_slice7``), hold
+10.0 ps at FF and +29.1 ps at SS, register clock skew 38.5 ps, port skew
21.0 ps, clock slew 28.6 ps at TT, static drop 0.903% VDD and 0.783% VSS,
827.8 mW, wire 451,606 um, 31,467 placed cells of its own. The top's setup
figure is 1.1 ps from the renewed record (+43.4 ps), where 18.9 ps is
allowed.

Repeatability
-------------

For each commit a second clean build of the slice was made at the same
time in another clone (``make -C flow/slice views gds``) and the stage
records compared:

=========  ======================================================================
Commit     Outputs of the two builds
=========  ======================================================================
6677eee    equal from synthesis through the ECO stage (eco.odb); the SPEF files
           differ only in their ``*DATE`` line
19dc60c    equal at every stage but placement; ``place.odb`` and ``place.def``
           differ in the orientation of two flops (``u_retire.skid_data[108]``
           S against FS, ``u_retire.skid_data[9]`` N against FN), and the clock
           tree stage, which legalizes and mirrors again, writes equal
           databases from there on, views and GDS included
60dad81    closure-5 against the closure-3 build taken on with the same scripts:
           equal at every stage from synthesis to GDS, views byte for byte
dbd682c    closure-6 against closure-5: equal at every slice stage
12ba775    closure-8 against the slice-cts-skew-1 build (837a106, whose ECO stage
           scripts differ only where the slice sets no allowance): equal at every
           slice stage, views and GDS included
=========  ======================================================================

Synthesis, floorplan, macro placement and the power grid also equal those
of slice build 8, made in an earlier session at another path. Thread
counts are fixed and part of every stage key, the flow Makefiles export
``LC_ALL=C`` and ``PYTHONHASHSEED=0``, and no output holds a path of the
checkout. The record digests a SPEF without its ``*DATE`` line and a GDS
without its library and cell dates. The orientation of the two flops in
the place stage was not traced further; the mirroring step
(``optimize_mirroring``) is the one that sets orientation there.

closure-6 is the first closure run to reach the top's sign-off, flat
timing, the top's scan shift, the scan-input proof and the design figures.

The top does not repeat. A second build of the top at commit 12ba775, in
another clone on a copy of closure-8's slice folder (``make -C flow/top
gds``, started 16 minutes after closure-8's top flow, at a lower
priority), gave the same outputs from synthesis through placement. Its
clock tree stage wrote a database that differs from closure-8's in the
orientation of three cells only (``hold_pad18852`` N against FN,
``u_distributor/alloc_data[11]`` N against FN, ``wire17229`` S against FS),
with equal stage figures. ``optimize_mirroring``, the stage's last step,
sets orientation; run again on closure-8's database with every mirrored
cell set back, it gave the same orientations in ten sessions (six at 1
thread, three of them without address randomization, and four at 10
threads), so the difference
comes from an earlier step of the stage, not traced. From there the route
stage parted: setup at SS +11.2 ps in closure-8 and +6.8 ps in the second
build, hold at FF +10.1 and +10.0 ps, 169,560 and 169,558 instances. The
second build's ECO stage was then stopped by the kernel's out-of-memory
killer (18.4 GB resident) while other runs shared the machine, so its
later stages are not known.

Top repeatability
-----------------

The part of the top's clock tree stage that differs was found with a copy
of cts.tcl that writes, after each of its 13 steps, every cell's name,
type, place, orientation and placement status and every net's pins (a
scratch script, not committed). Two sessions of it ran at once from
closure-8's placed top, at 2 threads each, in scratch folders. Their
snapshots were equal after every step up to the last legalization, and
parted at ``optimize_mirroring``: 15,904 cells flipped in one session and
15,902 in the other, where ``hold_pad18852`` and
``u_distributor/alloc_data[11]`` stayed unflipped; the wire length after
it read 436,089.1 against 436,088.8 um. The two databases then written list their cells
and nets with equal ids in equal order. The reading above, that the
difference comes from an earlier step, was wrong: the ten repeats of
``optimize_mirroring`` were each in a fresh session on a database read
from disk.

In the OpenROAD source of the version whose messages this one prints
(dpl's OptimizeMirroring, read in a public copy, not in the installed
build), the mirroring step keeps its nets in a hash table keyed by their
address in memory and sorts them by wire length with a sort that does not
keep the order of equals. Nets of equal length are then taken in an order
that follows where the session allocated them, and the greedy flips
follow that order.

The top's place and clock tree stages now flip cells with a step of the
project's own (``mirror_cells`` in flow/common/mirror.tcl): the same rule,
with nets of equal length taken by database id. Tried on closure-8's
build:

- the place stage with it wrote a ``4_place.odb`` byte for byte equal to
  closure-8's (13,390 cells flipped, as ``optimize_mirroring`` did);
- on closure-8's clock tree database with every flipped cell set back, it
  flipped the same 15,904 cells as ``optimize_mirroring`` in a fresh
  session, in 3 s against 0.3 s;
- two clock tree stages with it, from closure-8's placed top, at 2 threads
  each and at the same time, wrote byte-equal databases, where the two
  sessions with ``optimize_mirroring`` above did not.

closure-11, the clean run of commit 3bbcf81 at 10 threads, wrote a
``4_place.odb`` equal to closure-8's and closure-10's, and a ``5_cts.odb``
byte for byte equal to the two scratch sessions' above at 2 threads
(15,904 cells flipped in each). Its route and ECO stages then wrote
databases byte for byte equal to top-test-2's (same slice, same scripts
but the mirroring step, started in an earlier session), whose clock tree
database has another digest (where the two differ was not traced). Its
ECO stage met every margin (setup +42.3 ps at SS, hold +10.0 ps at FF,
block inputs +27.0 ps, port paths +14.9 ps). The end of its session
stopped the run in the top's sign-off, flat timing and scan shift. Those
three steps were run by hand on its build in the next session, with the
commands of flow/closure.py (the sign-off at 6 threads in place of 8)::

    SIGNOFF PASS smm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_skew: PASS
    scan_shift: PASS

Its top sign-off read setup +42.3 ps at SS and hold +10.0 ps at FF, and
flat timing +34.5 ps and +8.0 ps. The top's sign-off in release mode on
the same build passed too (30 passed, lock group included), and ``make
handoff`` wrote its 35 files. Since closure-11 was not one command to its
end, closure-12 repeats it as the closure run.

The slice's stages called ``optimize_mirroring`` up to this point (see
"Slice mirroring" below); every slice build compared repeated.

Slice mirroring
---------------

The slice's place and clock tree stages now call the project's own
mirroring step (flow/common/mirror.tcl), as the top's do, in place of
``optimize_mirroring``. A slice build with that change (``make -C
flow/slice views gds`` in a clean clone, 8 threads, then the slice's
sign-off at 4 threads) was compared stage by stage with closure-12:

==========================  ==============================================
Stage                       Outputs against closure-12's
==========================  ==============================================
synthesis to global place   equal
place                       ``place.odb``, ``place.def`` and the picture
                            differ: 8,173 cells flipped against 8,175
cts                         equal byte for byte, 11,650 cells flipped in
                            each, wire length 284,768.3 to 281,712.2 um
route to GDS and views      equal, views and GDS included
==========================  ==============================================

The clock tree stage legalizes and mirrors again after its repair and
ends on the same database, so the slice's routed outputs, its committed
views and the top built on them are those of release 1.0. Its sign-off::

    PASS  rebuilt      4 of 4 items passed, 2 s
    SIGNOFF PASS smm_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with the same figures as closure-12's (setup +28.0 ps, hold +8.0 ps). The
top's flow was not run on it, since its inputs from the slice are
unchanged. The scratch build ran outside the working copy, so the lock
group had no limits to compare.

Slice views against the layout
------------------------------

The slice's Liberty views were rewritten as the top's are (commit
d6a6e6e), and then given setup and hold arcs over the data pin's slew
(commit b8b89d4). Each step was measured on closure-12's routed databases
(the slice from slice-mirror-1, equal from the clock tree stage on) with
the two new checks. ``make slice-views`` compares each view with the
slice's own timing, ``make boundary-views`` times closure-12's top through
the views as the top's flow reads them (late view -max, early view -min)
and compares every slice pin with flat timing. Most optimistic figure,
view or reading less layout, in ps:

=========================  ==============  ===========  ===========  ===========
Views                      slice-views     boundary     boundary     boundary
                                           setup        hold         hold from
                                           into slice   into slice   a slice
=========================  ==============  ===========  ===========  ===========
release 1.0                +29.5 (hold,    +98.5        +67.3        +67.3
                           ``wb_out``)
rewritten, scalar checks   +2.7            +87.4        +8.9         +8.4
checks over the pin slew   +2.7            +6.3         +8.8         +8.4
=========================  ==============  ===========  ===========  ===========

The release 1.0 views gave every output its latest arrival and no
derates on the checks, so hold from a slice output read up to 29.5 ps
better than the slice's own timing. Rewritten with the constraints'
drivers and derates and each output's earliest and latest arrival, every
port of the slice view agreed with the slice within 2.7 ps, yet at the
top ``u_slice1/alloc_data[126]`` still read setup 87.4 ps better than
flat timing at SS. Its first cell inside the slice is a hold buffer
(``HB4xp67``), reached over a long wire from the spine, and the model's
scalar check holds its delay at the slew of the SDC's ``BUFx2``: at the
pin, 19 ps of slew gives 363.1 ps of slack in the slice's own timing and
100 ps of slew 337.6 ps. With each check written at seven slews from 5 to
320 ps, the flow's reading came within 6.3 ps of flat timing for setup at
every slice pin. The hold figures that remain are mostly the port
budgets' reference register, 9.4 ps later at the top alone than in flat
timing (early arrival at SS, 698.4 against 689.0 ps), on paths from the
top's export inputs. The top's allowance at slice pins is set from the
last row: 9 ps, from 16.

The clock tree paths of the slice views now hold the driver's slew: at
SS the earliest and latest slice register arrival read 259.9 and 327.5 ps
in the view against 246.5 and 311.4 ps before. The layout's register
arrival agrees with the new figures within 2.4 ps (slice-views' latency
table).

Sign-off's reading, one view a corner (the late view at SS and TT, the
early view at FF), reads hold at SS up to 34.4 ps better than flat timing
(``u_slice7/wb_out_data[157]``) and setup at FF up to 15.8 ps better
(``wb_out_data[92]`` into the next slice), since it takes the other
view's outputs there. ``make boundary-views`` judges the flow's reading
with a 5 ps bound and fails on these figures, hold at ``export_data`` and
``wb_out`` above all, so it runs by hand and not in ``make signoff``.

closure-13, a ``make signoff`` of commit b3bd7af (scalar checks), was
stopped in the slice's route stage once the slew figures above were
known. Its clock tree database equals slice-mirror-1's.

Flat timing's margin verdict on a bad input
-------------------------------------------

``python3 tests/flat_timing.py --self-test --jobs 2`` on the databases of
slice build 8 and top-route-6 (commit 60dad81) ran its six bad-input
cases, each func at SS alone; the new one gives u_slice5 a SPEF with every
resistance and capacitance four times over::

    flat_timing: FAIL slack under the closure margin: setup -1889.5 ps in func at slow,
    under +10 ps; hold -327.1 ps in func at slow, under +5 ps (only func slow)
    exit status 1 after 166 s, failed as expected
    flat_timing self-test: PASS, all 6 bad inputs stopped the run

The case drives both slacks far below zero, so it shows that the margin
verdict fails the run, not that the floors sit at +10 and +5 ps rather
than at zero.
