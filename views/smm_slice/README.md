# smm_slice views for integration

Generated files; do not edit. They are copies of the views that
`make -C flow/slice views` writes into build/slice/views/ (generator
flow/slice/views.tcl with flow/common/views.tcl, run once for each corner in
an OpenROAD session of its own, on the slice's final database and its own
extraction):

| File | What it is |
|---|---|
| smm_slice.lef | abstract: outline, signal and supply pins, obstructions on M1 to M6 (write_abstract_lef, in the SS session) |
| smm_slice_slow.lib | late view at SS (0.63 V, 100 C), read with `read_liberty -max` |
| smm_slice_slow_early.lib | early view at SS, read with `read_liberty -min` |
| smm_slice_typical.lib, smm_slice_typical_early.lib | late and early view at TT (0.70 V, 25 C) |
| smm_slice_fast.lib, smm_slice_fast_early.lib | late and early view at FF (0.77 V, 0 C) |
| smm_slice_slow_latency.tsv, smm_slice_typical_latency.tsv, smm_slice_fast_latency.tsv | clock latency from the `clk` pin to the slice's registers at each corner: earliest, mean and latest, the mean being the figure that the top's clock tree stage balances the top's registers to (views::write_latency) |

Each view is OpenROAD's timing model of the func constraints with
`scan_en` left free, so that it has setup and hold arcs for a shift mode
(a func mode holds it at 0), rewritten
with the constraints' derates and driver, its setup and hold arcs as
tables over the slew at the data pin (5 to 320 ps), the load counted once,
and each output's latest (late view) or earliest (early view) arrival. The
late and early views of a corner differ only in their clock-to-output
arcs.

Sign-off's rebuilt group (`[[rebuilt]]` in signoff/smm_slice.toml)
compares each file with the one just built, so a slice build that no longer
repeats these views fails sign-off. After a change that moves them, copy
the new build's views here and commit them with the change.

Each latency file counts a register at the midpoint of its early and late
arrival, as the port budgets' mean clock arrival does, with the SDC's
driver at the `clk` pin less the driver's own delay and without derates,
as the views' clock tree paths are written. The mean is not the midway
point of the views' earliest and latest clock tree path, which are taken
over every clock sink that report_clock_latency reaches, the SRAMs'
clock pins included, and not over the registers alone: at SS that point
lies 12.0 ps after the mean, and at FF 9.7 ps.

The LEF comes from the slice build of the closure-5 run (commit 60dad81),
which another build of the same scripts repeated byte for byte, and
builds since have written it unchanged. The Liberty views come from the
slice build of closure-15 (resumed at commit 7cea024, whose ECO stage ran
two rounds), written by the views step of this commit; the latency files
come from the same build and were first written by the views step of the
commit that added them, which repeated the Liberty views byte for byte.
How to read them, which consumer reads which view, and what the views leave out are in Jejunum-SMM
integration notes, section Hand-off views.
