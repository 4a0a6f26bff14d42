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

![smm_slice placed](runs/smm_slice_place.png)

## Status

The design is **not signed off**; the slice is. The slice is routed,
repaired by a scripted ECO on its routed database, and streamed to GDS.
Its whole sign-off gives **SIGNOFF PASS smm_slice** (slice-signoff-3, on
commit a6cda82 with no pending row; excerpt in runs/slice_signoff_3.txt),
with the figures of runs/signoff.csv.
The top has its clock tree, and misses setup by 36.8 ps at SS on five
raster inputs (runs/top_cts_2.rst). Its global route overflows beside
the spine at mid-height. Its routing, GDS and
sign-off are not done. CI (`make check`, 9 steps, about 24 minutes in a
clean clone) runs the function checks of both levels, the slice flow
through placement and the early sign-off of both levels.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | at least 1000 half-warps per 1000 cycles | 1000 | bench `workload`, 650e907 |
| Export to depth-test port, row at the head | at most 8 cycles | 7 (8 at two quad lanes) | bench `workload`, `make lanes`, 650e907 |
| Coverage, lines and branches | at least 90% | 100%, 100% | slice-signoff-2, d7793f2 |
| Mutants caught | 26 of 30, 14 of 20 in control | check passed; one survivor listed (below) | slice-signoff-2, d7793f2 |
| Slice setup at SS, routed, func | slack not negative | +16.6 ps | slice-signoff-2, d7793f2 |
| Slice hold at FF, routed | slack not negative | +5.4 ps | slice-signoff-2, d7793f2 |
| Slice slew | 0.32 ns | no pin over | slice-signoff-2, d7793f2 |
| Slice static IR drop | 1.0% | 0.95% (VDD) | slice-signoff-2, d7793f2 |
| Slice port skew, clock slew at TT | 47 ps; 60 ps | 27.2 ps; 58.5 ps | slice-signoff-2, d7793f2 |
| Slice DRC, LVS | clean | clean | slice-signoff-2, d7793f2 |
| Top setup at SS, func, placed, ideal clocks | WNS no worse than -47 ps | 0 (worst slack +50 ps) | top-place-1, ac4790a |
| Top setup at SS after the clock tree | slack not negative | -36.8 ps, TNS -92.5 ps (open) | top-cts-2, d7793f2 |
| Slice cells placed | about 27,000 (estimate) | 21,161 placed, 28,551 routed | slice-place-1, slice-signoff-1 |
| Top cells placed | about 15,000 (estimate) | 30,405 | top-place-1, ac4790a |
| Slice outline | about 1:2.2 at 53% | 74.3 x 164.2 um core, 53.7% placed | slice-place-1, 434c8ec |
| Top die | about 188 x 710 um | 192.9 x 723.3 um | top-place-1, ac4790a |
| SLVT share | at most 28% | slice 11.4%, top 6.5% (placed) | slice-place-1, top-place-1 |
| Top timing with parasitics, flat timing, skew through the hierarchy, top IR, DRC, LVS | sign-off | not run on a routed top; flat timing on estimates only | flat-timing-dev-1 |

Every figure that involves the SRAM rests on its typical-only Liberty
view, and the top's rest on an abstract of the slice, so all of them are
estimates.

## Closed and open

Closed:
- Interface, specification and design review table (doc/).
- Full-size RTL at four quad lanes, one module per file (rtl/), with the
  project's own model of the SRAM macro (sim/).
- Murphi models of the messages and the slice pipeline (`make model`),
  with five bad variants that fail as expected.
- Reference model and vectors (model/, tests/cases/) and the testbench
  (tb/), whose eleven runs pass at both levels with full coverage and
  every drawn mutant caught.
- Slice flow to GDS and views (flow/slice/), with the ECO stage that
  repairs the routed slice on extracted parasitics (runs/slice_eco_1.rst).
- Top flow through the clock tree (flow/top/), early sign-off passing at
  both levels.
- Own checks: scan shift through the four slice chains (on the routed
  slice after its ECO: 5,367 flops, PASS in 97 s), four-state reset
  check, lane latency, floorplan check; each seen to fail on a bad input.
- Flat timing and skew through the hierarchy (tests/flat_timing.py,
  `make flat-timing`), seen to stop on five bad inputs
  (runs/flat_timing_dev_1.rst).

Open:
- Top: setup on five raster inputs (-36.8 ps) and a global route that
  overflows (37,376, 71% in gcells of no capacity beside the spine over
  slices 1, 2, 5 and 6), which needs a floorplan change and its review
  (runs/top_cts_2.rst); then routing, GDS, views and the whole sign-off.
- Flat timing has run only with the top after its clock tree and its
  parasitics estimated (runs/flat_timing_dev_1.rst): setup -173 ps at SS
  on a clk to aclk path in the top, hold -7.1 ps at FF on the export
  inputs of every slice, aclk skew 165 ps from the two AXI reset
  synchronizer flops. No figure from it stands until the top is routed,
  and the one rebudget of the slice constraint set waits on that run.
- The scan shift check on the top (`make scan-shift-top`), not run.
- `make signoff` names every step but stops at the top, whose route does
  not finish.
- The top's placed cell count (30,405) is twice the requirements'
  estimate; the design review table says why.
- RTL freeze has not been declared, because the top's port timing may
  still call for an RTL change.
- One drawn mutant survives the slice's bench in slice-signoff-2:
  u_merge.x0_valid stuck at 1 at the enable of the clock gate
  u_merge.u_x1_gate. It needs a better test.
- The duplicates scan lists the router marker count in the slice route,
  slice ECO and top route scripts, and the physical cell list in both
  final scripts, as repeated code; they are not yet shared.

## Use

The test command, as CI runs it:

    make check

It runs the sign-off function checks of both levels (design, bench,
coverage, mutants), the slice flow through placement, the floorplan check,
and the early sign-off of both levels, and ends with a line
`check: N passed, N failed`.

Other targets: `make signoff` (every level to GDS and its sign-off, outside
CI; use `make -k`), `make vectors` (test vectors from the reference model),
`make model` (Murphi models, outside CI), `make place-slice`,
`make place-top`.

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
| flow/ | synthesis, floorplan, macro placement, power grid and placement |
| signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
