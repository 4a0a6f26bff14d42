Slice sign-off 2
================

``signoff run signoff/smm_slice.toml --record`` on the slice after the ECO
of slice_eco_1 (commit d7793f2, 8 cores, about 16 minutes wall time).

Verdict: SIGNOFF FAIL, only on the two rows of ``signoff/pending``, which
the run read at its start. Nothing fails under either of them any more, so
both were removed after the run::

    electrical  pending/slew/*: nothing fails under the pending row smm_slice:electrical:slew/*: remove the row
    record      pending/*: nothing fails under the pending row smm_slice:record: remove the row

=====================  ===========================================
Figure                 Value
=====================  ===========================================
Setup slack, func, SS  +16.6 ps
Hold slack, FF         +5.4 ps
Port skew, SS          27.2 ps (limit 47.2 ps)
Clock slew at TT       58.5 ps (limit 60)
Static IR drop         VDD 0.954%, VSS 0.950% (limit 1.0%)
Power                  101.0 mW
Cell area              4,343.5 um2
Wire length            317,148 um
=====================  ===========================================

Every other check passed: DRC, LVS, slew, equivalence, bench and gate
simulation, coverage, mutants, crossings, constraints. The mutant check
passed with one survivor, u_merge.x0_valid stuck at 1 at the enable of
u_merge.u_x1_gate, which still needs a better test. Flat timing with the
top and the scan shift check on the routed netlist were not run.

The repeat run on commit a6cda82, with both rows removed, gave SIGNOFF
PASS smm_slice with the same figures (runs/slice_signoff_3.txt).
