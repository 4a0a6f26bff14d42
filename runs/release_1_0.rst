Release 1.0
===========

Release 1.0 is the build of closure-12, one ``make signoff`` of commit
9ae7b5f from a clean checkout with an empty build folder (run record
"Closure runs"). Both levels give SIGNOFF PASS there, flat timing closes
both modes at SS and FF with the closure margins, every own script passes
and signoff/pending is empty. The release steps below ran on that build
from the working copy: sign-off in release mode at commit ae7391a (with
document changes not yet committed), the hand-off at commit 9615128 with
a clean tree. Both commits' flow and constraint files equal 9ae7b5f's but
for the hand-off step and the new check of the top's views.

Sign-off in release mode
------------------------

``signoff run signoff/NAME.toml --release`` at each level, on closure-12's
build, with the lock group comparing the limits::

    SIGNOFF PASS smm_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS smm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=========  ============  ============  =========  ===============  ========
Level      Setup at SS   Hold at FF    Worse IR   Power at TT      Time
=========  ============  ============  =========  ===============  ========
smm_slice  +28.0 ps      +8.0 ps       0.433%     101.0 mW         10 min
smm_top    +42.3 ps      +10.0 ps      0.903%     827.8 mW         31 min
=========  ============  ============  =========  ===============  ========

The slice ran at 4 threads and the top at 8, side by side.

Flat timing
-----------

The hand-off's flat report (tests/flat_timing.py, both levels' final
databases, each extracted once) repeats closure-12's figures:

=====  ======  =========  ========  ==========================================
Mode   Corner  Setup WNS  Hold WNS  Skew within ``clk`` (registers and SRAMs)
=====  ======  =========  ========  ==========================================
func   SS      +34.5 ps   +18.4 ps  63.4 ps
func   FF      +232.5 ps  +8.0 ps   47.8 ps
shift  SS      +857.5 ps  +18.4 ps  63.4 ps
shift  FF      +901.2 ps  +8.0 ps   47.8 ps
=====  ======  =========  ========  ==========================================

Every boundary of all eight slice instances meets setup and hold in both
modes at both corners on the one slice constraint set, the worst being
+10.8 ps of hold at u_slice6's ``export_*`` inputs (``func``, FF). The
per-instance table is in the run record "Slice constraint rebudget".

Hand-off
--------

``make handoff`` at commit 9615128 (tree clean) wrote 38 files, 552.6 MB,
into build/handoff/, with a manifest that gives each file's size, SHA-256
and the run or stage that wrote it:

==========  =====  ==========  ============================================
Folder      Files  Size        Contents
==========  =====  ==========  ============================================
smm_slice   12     225.2 MB    GDS, LEF abstract, Liberty at SS, TT and FF,
                               netlist, SPEF at each corner, constraints
smm_top     15     326.9 MB    GDS, LEF abstract, late and early Liberty at
                               SS, TT and FF, netlist, SPEF at each corner,
                               constraints
flat        6      0.5 MB      flat timing report, budgets, paths of each
                               mode and corner
work        5      0.01 MB     the top's model sessions' logs and the
                               constraints they read
==========  =====  ==========  ============================================

The slice's views equal those committed in views/smm_slice/ (the slice's
rebuilt group passed in release mode). Each GDS and SPEF equals its stage
record's digest.

The top's views against flat timing
-----------------------------------

``make top-views`` on the hand-off, 4 OpenSTA sessions, 2 at a time::

    top_views: FAIL 154 of 340 family checks optimistic beyond 5 ps, the worst retire7_data[644] hold at slow (+38.9 ps)

=============================================  ======  =========  ========
Ports                                          Corner  Setup      Hold
=============================================  ======  =========  ========
the top's own ports and the resets             SS      +2.6 ps    +2.5 ps
                                               FF      +1.5 ps    +1.6 ps
into or out of a slice (``export<k>_*``,       SS      +33.5 ps   +38.9 ps
``retire<k>_*``, ``scan_in[7:0]``)             FF      +19.0 ps   +21.5 ps
=============================================  ======  =========  ========

``python3 tests/top_views.py --self-test`` shifts one setup arc of a copy
of the slow view by 30 ps and expects that port alone to fail. On this
hand-off it ended::

    retire7_ready: view less flat moved by 30.0 ps, 0 other ports moved
    top_views self-test: PASS, the shifted view failed on retire7_ready alone

The figures in the table are the most that any bit's slack reads better
in the views than in flat timing. The top's own ports pass. The ports
that lead into a slice fail, because the top's views time the slices through the slice's
Liberty views, which OpenROAD's model writer wrote without the derates on
the checks, without a driver at the ports, with the latest output arrival
alone and with the load counted twice. The same rewrite as the top's,
applied to the slice views in a scratch run on closure-10's build, left
18.6 ps at most. It changes the committed slice views and the top flow's
input, so it waits for a new closure run. Before the top's views were
rewritten (commit ae7391a), the same check on closure-10's and
closure-11's hand-offs read up to 55 ps (setup) and 56 ps (hold) at the
top's own ports and about 740 ps at the resets.

Open at release
---------------

- The check of the top's views fails at the ports into the slices, as
  above. Chip timing at those ports must take the flat timing report.
- The slice's stages still call ``optimize_mirroring``, whose order of
  equal nets follows memory addresses. Every slice build compared so far
  repeated.
- Every timing and power figure through an SRAM rests on its typical-only
  Liberty view and is an estimate.
