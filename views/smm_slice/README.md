# smm_slice views for integration

Generated files; do not edit. They are copies of the views that
`make -C flow/slice views` writes into build/slice/views/ (generator
flow/slice/views.tcl, run once for each corner in an OpenROAD session of its
own, on the slice's final database and its own extraction):

| File | What it is |
|---|---|
| smm_slice.lef | abstract: outline, signal and supply pins, obstructions on M1 to M6 (write_abstract_lef, in the SS session) |
| smm_slice_slow.lib | timing model at SS (0.63 V, 100 C), from the func constraints with the source latency at zero |
| smm_slice_typical.lib | timing model at TT (0.70 V, 25 C), the same way |
| smm_slice_fast.lib | timing model at FF (0.77 V, 0 C), the same way |

Sign-off's rebuilt group (`[[rebuilt]]` in signoff/smm_slice.toml)
compares each file with the one just built, so a slice build that no longer
repeats these views fails sign-off. After a change that moves them, copy
the new build's views here and commit them with the change.

The LEF comes from the slice build of the closure-5 run (commit 60dad81),
which another build of the same scripts repeated byte for byte, and
builds since have written it unchanged. The Liberty views come from the
slice build slice-cts-skew-1 (commit 837a106, closure-6's placed slice
with the new clock tree stage), which sign-off passed with this copy in
place. How to read them, the one constraint set that
all eight instances share, and what the views leave out are in
Jejunum-SMM integration notes, section Hand-off views.
