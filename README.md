# Jejunum-SMM

Jejunum-SMM is the sample-mask export merger of a mobile GPU fragment
backend. The rasterizer sends one half-warp (four quads, 4x MSAA) per cycle
in primitive order. Each of eight slices stores the coverage of the tiles
that its shader core shades, takes the core's exports out of order, merges
each exported mask with the coverage, clamps the depths and passes the rows
to the core's depth-test unit in allocation order. The block also carries
the 512-bit tile-writeback bus from the tile buffer to the L2.

It is built in ASAP7 at 1.06 GHz (0.943 ns) as two levels: `smm_slice`, a
hardened partition with eleven two-port SRAMs placed eight times, and
`smm_top`, the spine with the raster port, tile distributor, spine stations,
AXI4-Lite register block, counters and the ends of the writeback bus.

![smm_top routed, closure-17](runs/smm_top_route.png)

## Status

**Release 1.0** (closure-12, commit 9ae7b5f) is the signed-off release:
one `make signoff` from a clean checkout gave SIGNOFF PASS at both levels,
flat timing closed both modes at SS and FF with the closure margins,
every own script passed, `--release` passed at both levels and `make
handoff` wrote every view (runs/release_1_0.rst). Its commit stays
buildable with `make signoff`.

**Release 1.1 is not declared yet.** Its work, hand-off timing views that
agree with the layout, is in place: closure-14 (commit b8b89d4, 2 h 48
min; runs/closure_runs.rst, runs/closure_14/) passed everything but the
top's record group, which top-record-2 then renewed on that build.

Since then the `shift` mode times `scan_en` at both levels: both shift SDCs
leave it free, so sign-off times it from the port to the SE pin of every
scan flop and clock gate at 10 ns; the slice's ECO repairs its hold; every
Liberty view carries its arcs; and flat timing counts every SE pin that it
reaches. closure-15 built both levels with it: a clean `make signoff` of
commit 0b650f1 that stopped in the slice's ECO (hold +4.9 ps at FF against
the +5 ps margin), resumed at commit 7cea024 (the ECO's second round also
called by the margins) for the slice, and at commit 866dcdc (flow,
constraints and views as at 7cea024) for the top. The slice's figures in
the table are closure-15's. Both levels signed off on that build: the slice by
slice-record-2 and slice-release-2 (`--release`, 30 passed), the top by
top-record-3 (`--record`) and top-release-2 (`--release`, 30 passed,
lock and record included), after the closure run's own top sign-off had
failed only its record group (timed endpoints 49,425 against 45,310, the
newly timed SE pins; exceptions 6 against 7; setup +15.7 ps against
+38.3 ps). Flat timing closed both modes at SS and FF with the closure
margins and reached all 47,039 scan flop and 92 clock gate SE pins from
`scan_en` (worst setup +6,652.6 ps at SS, hold +30.2 ps at FF). The
closure run's top scan shift ran past its 1,200 s time-out in verilation
on this machine and passed on the same build with 3,600 s (commit f16d0cd).
Stages run about 2.3 times slower on this machine than closure-14's did
(runs/closure_runs.rst). Each row names its run and commit.

The top's flow read hold at the slice pins up to 19.5 ps better than flat
timing on closure-15, above the 11 ps allowance that it pads by: its clock
tree balanced the top's registers to the midway point of the slice view's
clock tree paths, 12.0 ps after the slice registers' mean at SS. From
commit 785bdd5 the slice's views step writes the registers' latency and the
top's tree is balanced to its mean; the allowance is 9 ps from commit
c0da5d0, the largest gap measured on closure-16's ECO database. closure-17
rebuilt the top from its clock tree stage with both (one `make signoff`
resumed by stage keys, last at commit 4ba13e5; runs/closure_runs.rst). Its
first ECO stopped on one margin (hold at FF into `u_slice6/retire_ready`
+13.9 ps against +14 ps, no pad fitting the setup room); from commit
91ab7ee the ECO moves such a pin's driver one threshold voltage slower,
and the second ECO met every margin. Flat timing closed both modes at SS
and FF; the boundary views read hold into the slices at most 6.6 ps
better than flat timing and 8.6 ps on paths that a slice launches,
within the allowance (`boundary-allowance` PASS; the 5 ps bound of `make
boundary-views` still fails). The top signed off in that run (SIGNOFF
PASS, 29 passed, its record included), and the closure run ended
`closure: PASS` on every step. The top, flat and function rows of the
table are closure-17's; the slice rows are closure-15's, whose slice
closure-17 kept stage for stage and signed off again (29 passed).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 1000 half-warps per 1000 cycles | 1000 | closure-17 sign-off, both levels (4ba13e5) |
| Export to depth-test port, row at the head | at most 8 cycles | 7 (8 at two quad lanes) | closure-17 sign-off; `make lanes` (closure-17) |
| Coverage, lines and branches | at least 90% | 100%, 100% at both levels | closure-17 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | all, at both levels (30 of 30 and 20 of 20; 1 of the slice's drawn set aside by the tool's rules) | closure-17 sign-off |
| Slice setup at SS, routed, func | slack not negative | +29.6 ps | closure-15 slice (7cea024), slice-record-2 |
| Slice hold, routed | slack not negative | +8.0 ps at FF, +15.8 ps at SS (both modes) | closure-15 slice (7cea024), slice-record-2 |
| Slice slew | 0.32 ns | no pin over; worst 0.269 ns at SS | closure-15 slice (7cea024), slice-record-2 |
| Slice static IR drop | 1.0% | 0.402% VDD, 0.433% VSS | closure-15 slice (7cea024), slice-record-2 |
| Slice port skew, clock slew at TT | 47 ps (func), 500 ps (shift); 60 ps | 28.4 ps at SS in func, 37.6 ps in shift, where every scan flop is a port register through `scan_en`; 25.9 ps | closure-15 slice (7cea024), slice-record-2 |
| Slice register clock skew | none of its own (100 ps through the hierarchy) | 55.6 ps at SS | closure-15 slice (7cea024), slice-record-2 |
| Slice DRC, LVS | clean | clean | closure-15 slice (7cea024), slice-record-2 |
| Top setup at SS, routed, func | slack not negative | +21.7 ps (sign-off, `raster_data[31]`), +21.1 ps flat | closure-17 top (4ba13e5), closure run's sign-off |
| Top hold, routed | slack not negative | +7.1 ps at FF, +17.3 ps at SS (sign-off, both modes); flat +7.1 ps at FF in both modes | closure-17 top (4ba13e5), closure run's sign-off |
| Top static IR drop | 2.0% | 0.903% VDD, 0.783% VSS | closure-17 top (4ba13e5), closure run's sign-off |
| Top slew | 0.32 ns | no pin over; worst 0.2861 ns at SS | closure-17 top (4ba13e5), closure run's sign-off |
| Top DRC, LVS, router markers, overflow | clean, none | clean; 0 after route and after the ECO; 0 | closure-17 top (4ba13e5), closure run's sign-off |
| Top sign-off record | within 2% of runs/signoff.csv | pass: setup +21.7 ps against +15.7 ps (within 18.9 ps), wire length 453,429 um against 455,349 um, timed endpoints 49,425, exceptions 6 | closure-17 top (4ba13e5), closure run's sign-off |
| Flat timing, both modes, SS and FF | closure margins: setup +10 ps, hold +5 ps | setup +21.1 ps; hold +7.1 ps in both modes; every slice boundary met, worst u_slice6 +14.6 ps (hold, FF, `retire_ready`); `scan_en` to every SE pin: setup +6,583.2 ps at SS, hold +52.2 ps at FF | closure-17 (4ba13e5) |
| Skew through the hierarchy | 100 ps | 69.2 ps at SS within clk, 46.9 ps at FF; 34.4 ps aclk to its clk partners | closure-17 (4ba13e5) |
| Scan shift through every chain | chains intact | slice 4 chains of 5,367 flops, top 9 chains of 47,039 flops: pass (the top in 1,095 s) | closure-17 (4ba13e5) |
| Slice views against the slice's own timing | no port more than 5 ps better | at most +2.9 ps; `scan_en` +2.7 ps (`make slice-views`) | closure-15 slice (7cea024) |
| Top views against flat timing | no port more than 5 ps better | own ports within 2.8 ps; ports into the slices up to +13.3 ps (hold, SS); `scan_en` +7.0 ps (setup, shift, SS): FAIL | closure-15 hand-off (64f0471), `make top-views` |
| Slice outline | about 1:2.2 at 53% | 74.3 x 164.2 um core, 54.0% placed, 60.9% final (tests/design_figures.py) | closure-15 |
| Top die | about 188 x 710 um | 192.9 x 723.3 um (139,541 um2) | closure-15 |
| Placed cells, taps and SRAMs apart | estimates: slice 27,000, top 15,000, whole about 231,000 | slice 22,308, top 25,917, whole 204,381; 88 SRAMs (11 a slice) | closure-12 place stages, 9ae7b5f (specification, "Cells, threshold voltage and skew", gives closure-2's 25,923 for the top) |

tests/design_figures.py on closure-17's databases: SLVT is 8.7% of the
slice's 29,333 cells, 6.4% of the top's own 31,935 and 8.4% of the whole
(266,599 cells with fill and taps).

Every figure that involves the SRAM rests on its typical-only Liberty
view, so all timing and power figures are estimates.

## Closed and open

Closed, each with the run that shows it:
- Specification, interface and design review table (doc/), with the
  reviews of the shared mid station and of the spine-end regions.
- RTL at four quad lanes, one module per file (rtl/), frozen at commit
  6db757c (runs/rtl_freeze.rst), and the project's model of the SRAM
  macro (sim/).
- Murphi models of the messages and the slice pipeline (`make model`,
  outside CI; runs/murphi_1.rst).
- Reference model, vectors and the self-checking testbench (tb/): eleven
  runs pass at both levels, with full line and branch coverage and every
  drawn mutant caught but those that the tool's rules set aside
  (closure-14's sign-off of both levels).
- Slice flow (flow/slice/) to GDS and views: macro placement from the
  data flow, power grid, scan, clock tree, route and an ECO stage that
  fails on a missed closure margin, with a second round when the first
  misses one. closure-15's slice (commit 7cea024) signs off with setup
  +29.6 ps at SS and hold +8.0 ps at FF, and passes `--release` (30
  passed).
- Top flow (flow/top/) to GDS: placement regions, the spine's clock trunk
  and bands tuned to the slices' insertion delay (from commit 785bdd5,
  to the slices' mean register latency), hold pads behind the
  port buffers, a power grid of M7 pairs, M8 straps and M9 bands under
  bump pads, and an ECO stage on the routed top's own extraction, which
  moves a pin's driver one threshold voltage slower where no hold pad
  fits its setup room (from commit 91ab7ee). closure-17 (commit 4ba13e5):
  every closure margin met in the ECO stage (setup +21.7 ps at SS, hold
  +7.1 ps at FF, +16.8 ps into the slices against +14 ps), no overflow and
  no router marker; SIGNOFF PASS in the closure run (29 passed, record
  included), setup +21.7 ps at SS, hold +7.1 ps at FF.
- The top's clock tree balanced to the slices' mean register latency
  (commit 785bdd5), with the top flow's allowance at the slice pins of
  9 ps (commit c0da5d0): closure-17 signed off with both. Hold at the
  slice pins reads at most 6.6 ps better in the top's flow than in flat
  timing into the slices (19.5 ps on closure-15) and 8.6 ps from them,
  within the allowance (`boundary-allowance` PASS).
- Flat timing of both levels closes both modes at SS and FF with the
  closure margins, all eight instances on the one slice constraint set
  (closure-17: setup +21.1 ps, hold +7.1 ps, worst slice boundary
  +14.6 ps, skew within `clk` 69.2 ps; the top's registers 3.4 ps after
  the slices' mean at SS, 16.9 ps on closure-15).
- The one rebudget of the slice constraint set, from flat-timing-2
  (runs/rebudget.rst).
- Slice views: a late and an early Liberty view at SS, TT and FF, with
  the constraints' derates and driver, checks over the data pin's slew,
  the load counted once and the whole insertion delay (flow/common/
  views.tcl, shared with the top's hand-off step). `make slice-views`,
  in `make signoff` and `make handoff`, finds no port more than 2.9 ps
  better than the slice's own timing (closure-15's slice; release 1.0's
  views read up to 29.5 ps better). The views are committed in views/smm_slice/
  and held by the slice's rebuilt group, with the registers' clock
  latency at each corner (from commit 785bdd5).
- Which view each consumer reads (specification, "Timing views"): the
  top's flow and chip integration read both; the top's sign-off, which
  takes one Liberty a corner for a hardened block, reads the late view at
  SS and TT and the early view at FF.
- Hand-off (`make handoff` on closure-15's build at commit 64f0471): 41
  files, 579.6 MB, with a manifest; the top's views keep the setup arcs of
  `scan_in[7:0]` for the shift mode and carry `scan_en`'s setup and hold
  arcs.
- Own checks, each seen to fail on a bad input: scan shift through every
  chain of both levels, four-state reset, lane latency, floorplan and
  regions, the scan-input proof, flat timing and skew, and the three view
  checks (one arc shifted by 30 ps); the boundary views' judgment of the
  top flow's allowance failed on closure-15's build (boundary-allowance-1).
- Repeatability: thread counts are fixed in every stage key; closure-14's
  slice stages equal slice-mirror-1's, and the top's synthesis,
  floorplan and power grid equal closure-12's, and closure-15's slice
  stages from synthesis to route, built on another machine, equal
  closure-14's byte for byte (runs/closure_runs.rst).
- The slice's mirroring step (commit 102cea1) in place of
  `optimize_mirroring`, which release 1.0's record lists as open:
  slice-mirror-1 and closure-14 built it and signed off.
- `scan_en` at both levels: the `shift` mode times it from the port to
  every SE pin of the scan flops and clock gates (setup and hold). In the
  slice, 5,378 SE pins; its ECO repairs their hold (the first round found
  -53.2 ps at FF into `u_alloc.beat_data[32]`, which no run had timed
  before), and the views carry the arcs (slice-record-2). At the top, the
  sign-off times it through those views (top-record-3), and flat timing
  reaches all 47,039 scan flop and 92 clock gate SE pins: setup
  +6,652.6 ps at SS against the 9,500 ps that the block keeps, hold
  +30.2 ps at FF (closure-15). Flat timing fails on an SE pin left untimed
  or under the margins; its self-test case with `scan_en` 9,990 ps late
  fails on that setup alone (-2,865.4 ps; commit 64f0471).
- CI (`make check`, by .ci/run with an empty HOME): 9 passed, 0 failed at
  commit 60684f3 in a clean copy (21 min 18 s beside closure-16's top
  flow and the slice's sign-off).

Open:
- Release 1.1 is not declared. closure-17's build signed off at both
  levels in its closure run (`closure: PASS` at commit 4ba13e5), but
  neither level has been through `--release` on it, its hand-off is not
  in the integration notes (whose hand-off figures are still
  closure-14's), and `make top-views` and `make boundary-views` still
  fail or have not run (below). That closure run resumed by stage keys:
  the slice's stages are closure-15's (its views step closure-16's), the
  top's up to placement closure-15's, its tree and route were built at
  commit c0da5d0, whose flow equals 4ba13e5's but for the ECO stage; on
  this machine a whole run outlasts a working session.
- The top's setup at SS: +21.7 ps in closure-17's ECO margins
  (closure-15: +15.7 ps at sign-off; closure-14: +38.3 ps), above the
  flow's +10 ps margin, so the ECO repaired hold alone.
- The slice's `scan_en` net is a chain of about 50 buffers from the
  placement repair, each driving the next and about ten SE pins: 2.0 ns
  from the port to the last pin at SS (1.1 ns at FF), within the 10 ns
  shift period with 7.5 ns to spare, but no balanced tree.
- `make handoff` on closure-17's build wrote 44 files (577.8 MB, the
  slice's register latency files now among them) with its manifest at
  commit 4ba13e5; `make top-views` on that hand-off was running when
  this was written, so it has no result yet. On closure-15's hand-off
  `make top-views` failed: the top's own ports agree within 2.8 ps, but
  ports that reach a slice read up to
  13.3 ps (hold, `retire<k>_data`, SS) and 8.5 ps at TT better than flat
  timing (none over 5 ps at FF), and `scan_en` reads 7.0 ps better for
  setup in the shift mode at SS (doc/integration.rst, Hand-off views,
  gives closure-14's figures). Whether the mend of the boundary gap
  brings the ports into the slices back within 13.1 ps is not known.
- `make boundary-views` still fails its own 5 ps bound on closure-17:
  14,300 pin checks of the flow's reading are better than flat by more
  than 5 ps, the worst 8.6 ps (hold from `u_slice3/wb_out_data[157]`,
  SS); into the slices the most is 6.6 ps (`u_slice6/export_data[26]`),
  with the reference registers' early arrival 7.7 ps apart at SS.
  Sign-off's one-view reading is up to 34.8 ps better for hold at SS
  (reported, not judged). The part from the slices is the views' own clock-to-output
  modelling and has not moved since closure-14 (8.5 ps there); the
  residual into the slices is the tree's landing and the slice pins' real
  slew, below the SDC driver's at which the latency is written. The
  closure run's `boundary-allowance` step, the same sessions judged
  against the top flow's 9 ps allowance, passes.
- flow/common/hold_vt.tcl repeats pad_hold's search for paths short of
  hold (15 lines of flow/common/hold.tcl, found by the duplicates tool).
  Folding the driver swap into pad_hold changes hold.tcl, an input of the
  top's clock tree and route stages, so it waits for the next top build
  from the clock tree stage.
- The view-writing sessions' summary line reads `setup wns -2378.9` (top)
  and `-1505.2` (slice) at SS: written from the func constraints with
  `scan_en` free, it times the enable at the func period. The views are
  as intended (a session by hand read +42.0 ps on the slice with
  `scan_en` held at 0), but the line misleads a reader.
- Every timing and power figure through an SRAM rests on its typical-only
  Liberty view and is an estimate.
- The top's ECO stage routes the whole top again (32 minutes in
  closure-14, 89 minutes in closure-15 on the slower machine). Given a database read from disk, the router routes every
  net again, and keeping the old wires gave 412,691 violations in its
  first pass (top-route-4). Running route and ECO in one session was not
  tried.
- The LEF abstracts were not checked against the layouts by any run.

## Use

The test command, as CI runs it:

    make check

It starts the top's function checks (lock, design, bench, coverage and
mutants, with `signoff -j 4`) beside the slice flow through placement, and
no more than 12 threads run at once. Once the slice is placed, the top is
synthesized and gets its early sign-off while the slice gets its floorplan
check, early sign-off and function checks; the four-state and lane runs
follow the top's function checks. It ends with a line
`check: N passed, N failed`. In a copy on this machine at commit 6677eee,
with other flows running, it took 7 min 29 s: slice placement 303 s, the
top's function checks 373 s, the slice's 101 s, each early sign-off under
90 s.

Other targets: `make signoff` (every level to GDS, both sign-offs and
every own check, the boundary views' allowance check included, outside CI; 2 h 48 min for closure-14; on the slower
machine of closure-15 the slice flow took 2 h with two ECO rounds, the
top's clock tree, route and ECO stages 51, 80 and 89 minutes and the top's
sign-off 84 minutes, so a whole run outlasts a working session and resumes
by stage keys), `make handoff`
(the hand-off views in build/handoff/), `make slice-views` (the slice's
Liberty views against its own timing), `make top-views` (the top's
hand-off views against flat timing), `make boundary-views` (the slice pins
as the top reads them through the slice views, against flat timing),
`make vectors` (test vectors from the reference model), `make model`
(Murphi models, outside CI), `make place-slice`, `make place-top`, `make
scan-inputs` (the proof of the functional-mode exception on the top's scan
inputs, on both routed netlists).

The flow needs OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`), Yosys with
its slang front end, Verilator, Icarus Verilog, KLayout and the installed
`signoff` command, which is the project's sign-off. Builds go under
`build/`, which is not part of the repository.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | synthesizable SystemVerilog |
| sim/ | simulation model of the SRAM macro |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and vector generator |
| tests/ | landing checks, generated vectors in tests/cases/ |
| murphi/ | Murphi models |
| designs/ | design descriptions for sign-off |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, macro placement, power grid, placement, clock tree, routing, ECO, GDS and views |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
