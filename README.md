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

![smm_top routed](runs/smm_top_route.png)

## Status

**Release 1.0.** closure-12, one `make signoff` of commit 9ae7b5f from a
clean checkout with an empty build folder (2 h 56 min; runs/closure_runs.rst,
with its summary, stage table and stage records in runs/closure_12/), gave
**SIGNOFF PASS at both levels** (slice 29 passed, top 29 passed), flat
timing passed in both modes at SS and FF with the closure margins, and
every own script passed. signoff/pending is empty. On the same build
`signoff run signoff/NAME.toml --release` passed at both levels and `make
handoff` wrote every hand-off view with its manifest (runs/release_1_0.rst).

- Every stage of both levels wrote the same outputs as closure-11, a clean
  run of the same flow scripts (commit 3bbcf81) in an earlier session, and
  the slice's stages also equal those of closure-8 and closure-10.
- Flat timing: setup +34.5 ps, hold +8.0 ps (the slice's own path), skew
  within `clk` 63.4 ps at SS and 47.8 ps at FF, every boundary of all
  eight slice instances met on the one slice constraint set (worst
  +10.8 ps, u_slice6 hold at FF).
- The hand-off's Liberty views of the top are checked against flat timing
  by `make top-views`, which fails: the top's own ports agree within a few
  ps, but ports that reach a slice read up to 39 ps better than flat timing,
  because the slice's Liberty views are optimistic (see Open).

The spine has one mid station for all eight slices (design review rows
14 and 15), which took the top's global route from an overflow of 37,376
to none. The RTL is frozen at commit 6db757c (runs/rtl_freeze.rst): every miss
since then every change has been in the layout flow, the constraints and the checks.

The table's figures come from closure-12 (commit 9ae7b5f) unless a row
names another run.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 1000 half-warps per 1000 cycles | 1000 | slice-signoff-5, 9771b71 |
| Export to depth-test port, row at the head | at most 8 cycles | 7 (8 at two quad lanes) | slice-signoff-4, 8941156; `make lanes`, 650e907 |
| Coverage, lines and branches | at least 90% | 100%, 100% | slice-signoff-5, 9771b71 |
| Mutants caught | 26 of 30, 14 of 20 in control | all, at both levels (6 of the slice's drawn set aside by the tool's rules) | slice-signoff-5, top-signoff-4 |
| Slice setup at SS, routed, func | slack not negative | +28.0 ps | closure-12, 9ae7b5f (equal to closure-8 and closure-10) |
| Slice hold, routed | slack not negative | +8.0 ps at FF, +14.4 ps at SS | closure-12, 9ae7b5f |
| Slice slew | 0.32 ns | no pin over; worst 0.2877 ns at SS | closure-12, 9ae7b5f |
| Slice static IR drop | 1.0% | 0.402% VDD, 0.433% VSS | closure-12, 9ae7b5f |
| Slice port skew, clock slew at TT | 47 ps; 60 ps | 28.4 ps at SS; 25.7 ps | closure-12, 9ae7b5f |
| Slice register clock skew | none of its own (100 ps through the hierarchy) | 54.0 ps at SS (94.7 ps on closure-6) | closure-12, 9ae7b5f |
| Slice DRC, LVS | clean | clean | closure-12, 9ae7b5f |
| Top setup at SS, routed, func | slack not negative | +42.3 ps (sign-off), +34.5 ps flat | closure-12, 9ae7b5f |
| Top hold, routed | slack not negative | +10.0 ps at FF (sign-off); flat +8.0 ps at FF in both modes | closure-12, 9ae7b5f |
| Top static IR drop | 2.0% | 0.903% VDD, 0.783% VSS | closure-12, 9ae7b5f |
| Top slew | 0.32 ns | no pin over; worst 0.2824 ns at SS | closure-12, 9ae7b5f |
| Top global route overflow, router markers | none | 0; 0 after route and after the ECO | closure-12, 9ae7b5f |
| Flat timing, both modes, SS and FF | closure margins: setup +10 ps, hold +5 ps | setup +34.5 ps; hold +8.0 ps in both modes; every slice boundary met, worst u_slice6 +10.8 ps at FF | closure-12, 9ae7b5f |
| Skew through the hierarchy | 100 ps | 63.4 ps at SS within clk, 47.8 ps at FF; 36.1 ps aclk to its clk partners | closure-12, 9ae7b5f |
| Scan shift through every chain | chains intact | slice 4 chains of 5,367 flops, top 9 chains of 47,039 flops: pass | closure-12, 9ae7b5f |
| Slice outline | about 1:2.2 at 53% | 74.3 x 164.2 um core, 54.0% placed, 60.9% final (tests/design_figures.py) | closure-12, 9ae7b5f |
| Top die | about 188 x 710 um | 192.9 x 723.3 um (139,541 um2) | closure-12, 9ae7b5f |
| Placed cells, taps and SRAMs apart | estimates: slice 27,000, top 15,000, whole about 231,000 | slice 22,308, top 25,917, whole 204,381; 88 SRAMs (11 a slice) | closure-12 place stages, 9ae7b5f (specification, "Cells, threshold voltage and skew", gives closure-2's 25,923 for the top) |

tests/design_figures.py on closure-12's databases: SLVT is 8.7% of the
slice's 29,326 cells, 6.5% of the top's own 31,467 and 8.4% of the whole
(266,075 cells with fill and taps).

Every figure that involves the SRAM rests on its typical-only Liberty
view, so all timing and power figures are estimates.

## Closed and open

Closed:
- Interface, specification and design review table (doc/), with the
  reviews of the shared mid station and of the spine-end regions.
- Full-size RTL at four quad lanes, one module per file (rtl/), with the
  project's own model of the SRAM macro (sim/).
- Murphi models of the messages and the slice pipeline (`make model`).
- Reference model, vectors and testbench (tb/): eleven runs pass at both
  levels with full line and branch coverage, coverage in CI. The slice
  mutant that survived slice-signoff-2 (u_merge.x0_valid stuck at 1 at the
  X1 clock gate's enable) changes only extra loads of the X1 bank that
  nothing reads. A bench check on the gated clock catches it in a scratch
  copy, but the tool bars a bench from reaching inside the design. The
  tool's own analysis sets it aside as seen only in scan mode, and
  slice-signoff-4 set aside 6 drawn mutants as changing only a RAM's idle
  pins, unused reads, word order or scan mode.
- Slice flow to GDS and views (flow/slice/), with its ECO stage.
- Top flow to GDS (flow/top/): placement regions that keep their scan
  flops, hold pads behind the port buffers, global route with no overflow,
  detailed route with no marker (runs/top_cts_3.rst, runs/top_route_1.rst).
- Top clock: the spine trunk's runs below the middle are buffered every
  45 um on double spacing (slice clock pins within 0.7 ps of each other
  on top-route-2, 7.9 ps on top-route-6 from coupling beside the trunk;
  runs/top_clock_pins.rst), and the top's registers hang on the trunk
  at five taps, one tree a band and a root a clock gate, each tuned to the
  slices' registers (runs/top_route_2.rst). Hold, clock slew and the
  counters' reset slew pass at sign-off; flat skew is 73.2 ps.
- Top power grid: M7 pairs astride each slice's middle line, 2 um M8
  straps, M9 bands of 2 um straps under 19 um bump pads; 0.905% of static
  drop on VDD at sign-off (top-signoff-6).
- Top abstract and timing views (`make -C flow/top abstract`): LEF, and a
  Liberty view for each corner written in a session of its own from the
  constraints without their driving cell. Written again on the build of
  top-route-5 (184 s); no consumer reads them yet.
- Slice ECO stage: no slew pin after its reroute, and checks that fail the
  stage on a slew, load or clock slew miss (runs/slice_eco_3.rst).
- Top ECO stage (flow/top/eco.tcl): setup repair to a 10 ps margin, hold
  pads below 8 ps, wires split above 85% of the slew limit, all on the
  routed top's own extraction, then fill, a new route and a new
  extraction; the stage fails on a router marker or a slew or load
  violator (runs/top_route_5.rst).
- Slice ECO stage: a hold check on its final extraction, seen to fail on a
  10 ps floor; the route stage counts router markers with the shared
  helper; a second round when the first round's reroute leaves a slew,
  load or hold miss (runs/slice_build_8.rst).
- Slice power grid: straps over every row end more than half a pitch from
  a strap; static drop 0.38% (runs/slice_build_7.rst).
- RTL freeze at 6db757c, with the goals for the limits (slice die
  76.464 x 166.32 um, top die 192.928 x 723.280 um, die_area_um2 139,539).
- Slice constraint rebudget, once, from flat-timing-2 (export and retire
  input hold budget from 0 to -20 ps; runs/rebudget.rst). After it
  (flat-timing-3) every boundary of all eight instances meets setup and
  hold in both modes at SS and FF; the worst is +4.1 ps.
- Slice: a tie cell for each SRAM's write mask, in place of one for all
  704 pins, and a clock tree step that takes a delay buffer off a gated
  branch whose port registers come late (runs/slice_build_6.rst).
- Top: every net above 32 loads is rebuilt as a tree of clusters in the
  clock tree stage, in place of the chains of BUFx2 fanout buffers that
  made the reset path of design review row 17 miss setup in one build.
- Top scan: each chain enters its slice straight from its scan input, as
  the RTL does; the functional mode drops setup from `scan_in[0]` to
  `scan_in[7]`, and `make scan-inputs` checks the netlists for that
  (design review row 18). The check fails on the previous top netlist and
  on a slice netlist with a functional load on that input.
- Own checks: scan shift through every chain of both routed levels,
  four-state reset check, lane latency, floorplan check, region check,
  flat timing and skew; each seen to fail on a bad input.
- Closure margins (specification, "Closure margins"), derived from the
  spread between slice builds 7 and 8, checked at the end of both levels'
  ECO stages by flow/common/margins.tcl one corner a session as sign-off
  times them, and held by flat timing. The script failed on slice build
  8's extraction (hold +0.8 ps, clock slew 57.8 ps) and on closure-2's
  (hold -5.1 ps at FF).
- Slice: a buffer at every input port before global placement, so the
  hold repair can pad behind it (slice build 8 left wb_in_data[177] at
  +0.56 ps); the clock tree splits flops more than 45 um from their
  buffer onto a buffer of their own (clock slew 27.0 ps at TT on
  closure-2, 57.8 ps on slice build 8).
- Slice hand-off views committed (views/smm_slice/: LEF abstract and
  Liberty at SS, TT and FF, generated by `make -C flow/slice views`) and
  held by sign-off's rebuilt group, which passed on closure-6 and closure-8.
- Slice record renewed (runs/signoff.csv) by a passing sign-off run with
  `--record` after the ECO changes moved the wire length by +4.0%.
- `make signoff` is one command (flow/closure.py): both flows, both
  sign-offs and every own check side by side within 15 threads, with a
  summary and a stage table in build/closure/. Each stage writes a record
  of its outputs' digests, time and main figures (records/ in the level's
  build folder). Thread counts are fixed in the flow Makefiles and part of
  every stage key.
- `make handoff` (flow/handoff/): the views of both levels, the top's
  Liberty one corner a session, the flat timing report and a manifest
  with digests in build/handoff/; it fails on a missing or empty view. It
  was run on the build of top-route-6 (2.5 minutes for the hand-off step).
- The slice clock pins' spread at the top is explained
  (runs/top_clock_pins.rst): coupling to signal wires one track from the
  trunk makes about 5 of the 7.9 ps, and a wider spacing does not route.
- The specification's cell counts are those of the design (22,308 placed
  in a slice, 25,923 in the top, 204,387 in all against the requirements'
  231,000, with 88 SRAMs).
- CI steps run side by side: 7.5 minutes in a copy on this machine,
  against 9.5 to 12.8 minutes before.
- Slice clock tree (commit 837a106): far flops on a branch go to the
  nearest leaf below it and clock gate nets are split by position; slice
  register clock skew 94.7 -> 54.0 ps at SS, flat skew within `clk`
  102.1 -> 62.8 ps at SS (closure-8).
- Top hold into slice inputs: the slice's fast view reads hold at its
  inputs 12.5 to 15.0 ps better than flat timing, so the top pads those
  paths 16 ps above its margins and its ECO stage fails under +21 ps
  (commit 12ba775; specification, "Closure margins"). On closure-8 every
  slice boundary met hold flat, the worst +10.7 ps (u_slice7, FF), against
  +4.96 ps on closure-6.
- Flat timing's margin verdict is seen to fail between zero and the
  margin on real builds: closure-6 at +4.96 ps and closure-8 at +3.18 ps
  of hold, each under +5 ps.
- Flat timing closes (closure-10, commit 8e90fef): setup +35.4 ps and
  hold +8.0 ps in both modes at SS and FF, skew within `clk` 62.8 ps,
  every slice boundary met. The top pads paths from its input ports 8 ps
  above its margins (commit 6eb6cfa) and paths launched by a slice 16 ps
  above them (commit 38ae5a5); the miss of closure-8 from `wb_in_valid[0]`
  is gone (top-test-2 and closure-10).
- Hand-off step (`make handoff`): compares each GDS and SPEF with its
  stage record by the record's own digest, and writes the top's Liberty
  clock tree paths as the whole latency to the clocks' sinks, slices'
  insertion included (commit cb62f48); on closure-10's build it wrote
  every view and its manifest.
- Top repeatability: the clock tree stage parted between builds at
  `optimize_mirroring`, which orders nets of equal length by memory
  address; the top's place and clock tree stages use the project's own
  step with ties by net id (commit 3bbcf81; runs/closure_runs.rst).
- Closure (closure-12, commit 9ae7b5f): one `make signoff` from a clean
  checkout gives SIGNOFF PASS at both levels with no pending row, flat
  timing closes both modes at SS and FF with all eight instances on the
  one slice constraint set, and every own script passes; every stage
  repeats closure-11's byte for byte (runs/closure_runs.rst).
- Release 1.0 on closure-12's build: `--release` passed at both levels,
  and `make handoff` wrote every view and its manifest
  (runs/release_1_0.rst). doc/integration.rst and runs/rebudget.rst take
  their figures from closure-12.
- Top hand-off views (commit ae7391a): a late view (`read_liberty -max`)
  and an early view (`_early`, `read_liberty -min`) at each corner,
  rewritten from OpenROAD's model with the constraints' derates and
  drivers, each output's earliest and latest arrival, the SDC's load
  counted once and the resets' arcs without clock latency; `make
  top-views` compares them port by port with flat timing.
- CI's early sign-off of the top gets the placed slice's Liberty views,
  which top synthesis reads, in build/slice/views (tests/check.sh). Without
  them sign-off found no slice Liberty there and left the slices' paths
  unjudged; with them `make check` in a clean copy at this change timed
  37,102 endpoints in the top's early run and matched every exception
  (check: 9 passed, 0 failed, 338 s).
- Slice mirroring (after release 1.0): the slice's place and clock tree
  stages use the project's mirroring step too. A slice build with it
  differs from closure-12's only in the place stage (8,173 cells flipped
  against 8,175); its clock tree database and everything after it,
  views and GDS included, equal closure-12's byte for byte, and its
  sign-off passed
  (29 passed; runs/closure_runs.rst, "Slice mirroring"). Release 1.0's
  build therefore stands for the flow with this change from the clock
  tree stage on.

Open:
- `make top-views` fails on closure-12's hand-off: ports that reach a
  slice (`export<k>_*`, `retire<k>_*`, `scan_in[7:0]`) read up to
  38.9 ps (hold) and 33.5 ps (setup) better in the top's views than in
  flat timing at SS, and up to 21.5 and 19.0 ps at FF. The top's own ports
  and the resets agree within the check's 5 ps. The cause is the slice's
  Liberty views, through which the top's views time the slices: they come
  from the same model writer with the same faults (no derates on the
  checks, no driver at the ports, the latest output arrival alone, the
  load counted twice). A scratch run with the slice views rewritten the
  same way, on closure-10's build, left 18.6 ps at most. That change alters the committed slice
  views and the top flow's input, so it needs a new closure run. The
  top's own sign-off and flow read the slice boundaries through the same
  views; flat timing, which passes, is the measure there.
- The top's ECO stage routes the whole top again (about 35 minutes at 10
  threads), since the router routes every net of a database read from
  disk.
- Every timing and power figure through the SRAM rests on its typical-only
  Liberty view.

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
every own check, outside CI; 2 h 56 min for closure-12), `make handoff` (the
hand-off views in build/handoff/), `make top-views` (the top's hand-off
Liberty views against flat timing), `make vectors` (test vectors from the reference model),
`make model` (Murphi models, outside CI), `make place-slice`,
`make place-top`, `make scan-inputs` (the proof of the functional-mode
exception on the top's scan inputs, on both routed netlists).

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
