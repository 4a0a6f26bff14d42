Slice constraint rebudget
=========================

The slice constraint set is rebudgeted once, from flat timing of both
routed levels with extracted parasitics: flat-timing-2
(``python3 tests/flat_timing.py --jobs 2`` on the top of top-route-2 and
the slice of slice-signoff-5, commit 9771b71).

Cause
-----

Flat timing met setup in both modes (+18.9 ps) but missed hold at FF on the
slices' outer inputs, which come straight from the top's input ports
through one port buffer. The worst path (func, FF)::

    Startpoint: retire6_ready (input port clocked by clk)
    Endpoint: u_slice6/u_retire.skid_valid$_SDFF_PN0_
      425.53 ^ u_slice1/u_retire.retire_data[654]$_DFF_P_/CLK   (budget reference)
      485.22   data arrival time
      480.97 ^ u_slice6/u_retire.skid_valid$_SDFF_PN0_/CLK
      493.67   data required time
       -8.45   slack (VIOLATED)

The skid register is clocked 55 ps after the register to which the top's
input budget refers, and the early and late derates act on the whole clock
path from the die's clock port. The slice's own run sees neither, and the
slice's timing view passed the same paths at the top's sign-off.

Budgets before and after
------------------------

Delays in ps from the mean clock arrival at the slice's port registers.

=============================================  ==========  ==========  ===========  ===========
Ports                                          Input -max  Input -min  Output -max  Output -min
=============================================  ==========  ==========  ===========  ===========
``export_valid``, ``export_data``              450         0 to -20    450          0
``retire_ready``                               450         0 to -20    450          0
``export_ready``, ``export_alloc``             450         0           450          0
``retire_valid``, ``retire_data``              450         0           450          0
``alloc_*``, ``cfg_*``, ``rst_n``, ``stat_*``  350         0           350          0
``wb_in_*``, ``wb_out_*``                      520         0           520          0
``scan_*``                                     350         0           350          0
=============================================  ==========  ==========  ===========  ===========

Only the hold budget of the outer inputs changed. -20 ps covers the 8.5 ps
miss with about 11 ps to spare, since flat hold inside a partition came
out some ps worse than the partition's own run. The setup budgets stay: the
tightest port family in flat timing had 40.0 ps of setup slack
(``retire_ready``, func, SS).

Worst boundary slack of each instance
-------------------------------------

Before the rebudget (flat-timing-2), worst over all ports of the instance:

========  ===========  ===========  ===========  ===========  ============  ============
Instance  func SS set  func SS hld  func FF set  func FF hld  shift SS hld  shift FF hld
========  ===========  ===========  ===========  ===========  ============  ============
u_slice0  41.2         10.3         258.4        -7.7         15.1          -4.3
u_slice1  40.0         11.6         258.3        -7.6         16.4          -4.3
u_slice2  41.2         10.1         259.0        -8.4         14.9          -5.1
u_slice3  40.1         11.6         258.3        -7.4         16.3          -4.1
u_slice4  40.7         10.8         258.2        -7.5         15.6          -4.1
u_slice5  40.9         10.6         258.7        -8.1         15.4          -4.8
u_slice6  40.9         10.4         258.9        -8.5         15.2          -5.1
u_slice7  40.4         11.3         258.5        -7.6         16.0          -4.3
========  ===========  ===========  ===========  ===========  ============  ============

The shift mode's setup slack is above 7.5 ns on every instance.

After the rebudget: flat-timing-3, on the slice of slice-signoff-7 and the
top of top-route-4 (scripts of commit 1244b9b), 339 s:

========  ===========  ===========  ===========  ===========  ============  ============
Instance  func SS set  func SS hld  func FF set  func FF hld  shift SS hld  shift FF hld
========  ===========  ===========  ===========  ===========  ============  ============
u_slice0  50.6         56.3         262.1        14.9         64.6          21.7
u_slice1  50.6         57.7         262.3        15.2         66.0          22.0
u_slice2  46.9         60.8         259.5        17.8         69.2          24.6
u_slice3  44.1         60.1         257.1        13.2         60.1          13.2
u_slice4  50.2         56.5         261.9        14.9         64.8          21.7
u_slice5  50.1         57.0         262.1        14.9         65.3          21.7
u_slice6  47.1         59.7         259.8        16.9         68.0          23.7
u_slice7  42.9         51.7         256.6        4.1          51.7          4.1
========  ===========  ===========  ===========  ===========  ============  ============

Every boundary of all eight instances now meets setup and hold in both
modes at both corners. Through the rebudgeted inputs the worst hold at FF is
+14.9 ps (``export_*``) and +19.6 ps (``retire_ready``), and the worst
setup at SS +61.2 ps and +42.9 ps. The instance worst of +4.1 ps on
``u_slice7`` lies on a port family whose budget did not change. Flat timing
as a whole still misses hold by 3.1 ps at FF on one path inside the top
(``wb_in_data[251]`` to the south writeback station), which is not a slice
boundary.

closure-14 is the latest closure run, one ``make signoff`` of commit
b8b89d4 (run record "Closure runs"). Its flat timing of the
slice and top databases gives, worst over all ports of the instance, in ps:

========  ===========  ===========  ===========  ===========  ============  ============
Instance  func SS set  func SS hld  func FF set  func FF hld  shift SS hld  shift FF hld
========  ===========  ===========  ===========  ===========  ============  ============
u_slice0  40.9         46.2         260.4        14.3         48.2          16.8
u_slice1  40.2         46.9         260.0        14.6         49.0          17.1
u_slice2  39.0         48.2         258.9        15.8         50.2          18.3
u_slice3  37.7         49.9         257.8        17.2         52.0          19.7
u_slice4  40.7         46.3         260.3        14.3         48.4          16.8
u_slice5  39.9         47.1         259.9        14.7         49.2          17.2
u_slice6  39.9         47.1         259.8        14.8         49.1          17.3
u_slice7  36.3         51.2         257.1        17.8         53.3          20.4
========  ===========  ===========  ===========  ===========  ============  ============

The shift mode's setup slack is above 7.5 ns on every instance. All eight
instances, the mirrored column (u_slice4 to u_slice7) included, are timed
with the one slice constraint set, ``constraints/smm_slice_func.sdc`` and
``constraints/smm_slice_shift.sdc`` with ``smm_slice_common.tcl``, and no
instance has a constraint of its own. Every boundary meets setup and hold
in both modes at SS and FF with the closure margins (+10 ps setup, +5 ps
hold). The worst hold is +14.3 ps (u_slice0, ``retire_ready``, func at FF).
On closure-6 the worst was +4.96 ps at u_slice6's ``export_*`` inputs
(shift, FF). The top pads paths into the slices' inputs, and paths that a
slice launches, above its own hold margin with an allowance for the slice
views' hold optimism (run record "Closure runs", closure-8). With the
slice's earlier views the allowance was 16 ps, and the worst was +10.7 ps
on closure-8 (its table is in the same record) and +10.8 ps on closure-12
(u_slice6, ``export_*``, func at FF). The top of closure-14 reads the
slice's late and early views, and its allowance was 9 ps, 11 ps from
then on (Jejunum-SMM specification, Closure margins). Flat timing of closure-14 as a whole
meets every closure margin. The slice signs off, and the top's sign-off
passes every group but the record of figures, where the cell area of
3,687.4 um2 lies more than the 72 um2 tolerance above the recorded
3,601.9 um2, so the top is not signed off on this run.
