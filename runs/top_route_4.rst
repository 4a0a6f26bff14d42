Top route 3 and 4: fanout trees, scan entry into the slices
===========================================================

Both builds ran ``make -C flow/top gds`` at 6 threads on the scripts of
commit 1244b9b. Top-route-3 was a trial with the slice of the first
rebuild (slice-signoff-6); top-route-4 used the slice of slice-signoff-7.

Causes
------

- Design review row 17: the clock tree stage's repair against the fanout
  limit of 32 split every large net into chains of BUFx2 buffers with 32
  loads each. The control reset (592 loads) went through four of them,
  about 420 ps, and a development build missed setup by 30.5 ps on it. A
  development run of the stage with the reset alone rebuilt still missed
  by 8.5 ps on the raster port's ready net (272 loads), the same fault.
- Design review row 18: the head flops that retimed the scan ports made
  each slice's first scan input differ from the netlist and the RTL.

Changes
-------

- Before its first repair, the clock tree stage takes every signal net
  above 32 loads, counted through its buffers, drops those buffers, and
  builds a tree: a BUFx4f for each group of at most 20 nearby loads, then
  BUFx6f levels of at most 8, groups split at the median of the longer
  side. Seventeen nets were rebuilt, among them the control reset (two
  levels), the raster ready (two) and the scan enable (three levels over
  4,115 loads).
- Each chain enters its slice straight from its scan input. The functional
  mode drops setup from ``scan_in[0]`` to ``scan_in[7]``; ``make
  scan-inputs`` is the proof, and sign-off lists those crossings as static
  in ``[[crossing]]``.

Figures
-------

==================================  ===============  ===============  ===============
Flow figure                         top-route-2      top-route-3      top-route-4
==================================  ===============  ===============  ===============
Clock tree, setup WNS at SS         +12.7 ps         +41.8 ps         +27.2 ps
Global route, setup WNS at SS       +1.7 ps          +12.4 ps         +9.7 ps
Final, extracted, setup at SS       +19.7 ps         +31.2 ps         +18.6 ps
Final, extracted, hold at FF        +4.5 ps          +5.9 ps          -2.0 ps
Slice clock pins, extracted, SS     462.3 to 463.0   457.3 to 466.4   455.8 to 462.5
Router markers                      0                0                0
==================================  ===============  ===============  ===============

The slice pins spread 6.7 ps against 0.7 ps on top-route-2; the trunk
scripts did not change, and the cause was not looked into.

Sign-off
--------

top-signoff-5 (``signoff run signoff/smm_top.toml -j 8 --record``) on
top-route-4: SIGNOFF FAIL smm_top, 26 groups pass, equiv and rtl among
them (runs/top_signoff_5.txt). Setup +17.2 ps, hold +0.19 ps, static drop
within limits, DRC and LVS clean. It failed on:

- crossings: the eight scan inputs into the slices had no ``[[crossing]]``
  entry. The static entry was added and ``--only crossings`` then passed
  (4 of 4); the whole run was not repeated with it.
- electrical: one pin over the slew limit at SS,
  ``u_spine_mid/place16641/A`` at 0.3283 ns against 0.32. The top has no
  ECO stage yet; the pin stands in signoff/pending.
- levels: the slice's sign-off fails on its IR drop (signoff/pending).

Flat timing, scan shift and the scan input proof
------------------------------------------------

``python3 tests/flat_timing.py --jobs 2`` (flat-timing-3, 339 s):

=====  ======  =========  ========  ===========
Mode   Corner  Setup WNS  Hold WNS  Hold misses
=====  ======  =========  ========  ===========
func   SS      +22.1 ps   +21.5 ps  0
func   FF      +227.5 ps  -3.1 ps   1
shift  SS      +866.1 ps  +21.5 ps  0
shift  FF      +904.8 ps  +2.0 ps   0
=====  ======  =========  ========  ===========

Skew within clk 79.7 ps at SS and 62.7 ps at FF against 100. Every slice
boundary passes (runs/rebudget.rst). The one hold miss lies inside the
top, on the same path as the flow's -2.0 ps::

    Startpoint: wb_in_data[251] (input port clocked by clk)
    Endpoint: u_wb_south/g_column[0].bank[251]$_DFF_P_
              -3.05   slack (VIOLATED)

Sign-off read +0.19 ps on it. It needs a hold pad, by an ECO stage on the
routed top.

``tests/scan_shift.py`` on both routed levels (scan-shift-top-3, 374 s):
PASS, nine chains of 47,039 flops. ``tests/scan_inputs.py``
(scan-inputs-1): PASS, each of ``scan_in[0]`` to ``scan_in[7]`` reaches only
its slice's first scan input, which reaches one scan input of a flop
enabled by ``scan_en``.

Not closed here
---------------

- The slew pin and the flat hold miss above, for a top ECO stage.
- The slice's IR drop (runs/slice_build_6.rst).
- A whole sign-off with the crossing entry and the pending rows.
