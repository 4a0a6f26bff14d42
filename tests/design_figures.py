#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python, so the script runs itself again there
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
SLICES = 8
SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 12.0
UTILIZATION_RANGE_PCT = (50.0, 58.0)
SLVT_SUFFIX = "_ASAP7_75t_SL"


def fail(message):
    print(f"design_figures: FAIL {message}")
    sys.exit(1)


def open_block(path):
    if not path.is_file():
        fail(f"no database {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# Taps, fill and decap have no signal pin and are no cells of the design.
def logic_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            yield inst


def vt_counts(block):
    total = 0
    slvt = 0
    for inst in logic_cells(block):
        total += 1
        slvt += inst.getMaster().getName().endswith(SLVT_SUFFIX)
    return total, slvt


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", type=Path, default=ROOT / "build/slice/final.odb", help="slice database")
    parser.add_argument("--placed", type=Path, default=ROOT / "build/slice/place.odb", help="placed slice database")
    parser.add_argument("--top", type=Path, default=ROOT / "build/top/final.odb", help="top database")
    args = parser.parse_args(sys.argv[1:])
    failures = []

    slice_block = open_block(args.slice)
    placed_block = open_block(args.placed)
    top_block = open_block(args.top)
    print(f"slice  {args.slice}")
    print(f"placed {args.placed}")
    print(f"top    {args.top}")
    print()

    # threshold voltage shares
    slice_cells, slice_slvt = vt_counts(slice_block)
    top_cells, top_slvt = vt_counts(top_block)
    whole_cells = SLICES * slice_cells + top_cells
    whole_slvt = SLICES * slice_slvt + top_slvt
    print(f"{'level':<22} {'cells':>8} {'SLVT':>8} {'share':>7}")
    for name, cells, slvt in (("smm_slice", slice_cells, slice_slvt),
                              ("smm_top, own cells", top_cells, top_slvt),
                              (f"whole, slice x {SLICES}", whole_cells, whole_slvt)):
        share = percent(slvt, cells)
        print(f"{name:<22} {cells:>8} {slvt:>8} {share:>6.1f}%")
        if cells == 0:
            failures.append(f"{name} has no cells")
        elif share > SLVT_LIMIT_PCT:
            failures.append(f"SLVT {share:.1f}% of {name}, limit {SLVT_LIMIT_PCT:.0f}%")
    print()

    # The plan sizes the core from cells before repair, so utilization is
    # judged on the placed slice, and the final figure is only shown.
    low, high = UTILIZATION_RANGE_PCT
    for stage, block in (("placed", placed_block), ("final", slice_block)):
        core = block.getCoreArea()
        core_area = microns(block, core.dx()) * microns(block, core.dy())
        cell_area = sum(area(block, inst.getMaster()) for inst in logic_cells(block))
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        macro_area = sum(area(block, inst.getMaster()) for inst in macros)
        utilization = percent(cell_area + macro_area, core_area)
        print(f"{stage} slice: core {microns(block, core.dx()):.3f} x {microns(block, core.dy()):.3f} um "
              f"= {core_area:.0f} um2, cells {cell_area:.0f} um2, {len(macros)} macros {macro_area:.0f} um2, "
              f"utilization {utilization:.1f}%")
        if stage == "placed" and not low <= utilization <= high:
            failures.append(f"placed slice utilization {utilization:.1f}%, planned {low:.0f} to {high:.0f}%")
    print()

    # slice positions in the top
    die = top_block.getDieArea()
    placed = {}
    for inst in top_block.getInsts():
        if inst.getMaster().isBlock() and inst.getName().startswith("u_slice"):
            placed[inst.getName()] = inst.getBBox()
    expected = [f"u_slice{k}" for k in range(SLICES)]
    missing = [name for name in expected if name not in placed]
    if missing:
        fail(f"{args.top} lacks {' '.join(missing)}")
    print(f"{'slice':<10} {'orient':<6} {'x0 um':>9} {'y0 um':>9} {'x1 um':>9} {'y1 um':>9}")
    for name in expected:
        box = placed[name]
        orient = top_block.findInst(name).getOrient()
        print(f"{name:<10} {orient:<6} " + " ".join(f"{microns(top_block, v):>9.3f}"
                                                     for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    print()

    # channels between vertical neighbours, by column
    columns = {}
    for name in expected:
        columns.setdefault(placed[name].xMin(), []).append(name)
    if len(columns) != 2:
        failures.append(f"slices stand in {len(columns)} columns, planned 2")
    print(f"{'gap':<28} {'width um':>9}")
    for x in sorted(columns):
        stack = sorted(columns[x], key=lambda name: placed[name].yMin())
        for lower, upper in zip(stack, stack[1:]):
            width = microns(top_block, placed[upper].yMin() - placed[lower].yMax())
            ok = 0.0 <= width <= CHANNEL_LIMIT_UM
            print(f"{'channel ' + lower + ' to ' + upper:<28} {width:>9.3f}{'' if ok else '  over the plan'}")
            if not ok:
                failures.append(f"channel between {lower} and {upper} is {width:.3f} um, "
                                f"planned 0 to {CHANNEL_LIMIT_UM:.0f} um")

    # spine and edge strips, for the record
    if len(columns) == 2:
        west, east = (columns[x] for x in sorted(columns))
        west_right = max(placed[name].xMax() for name in west)
        east_left = min(placed[name].xMin() for name in east)
        gaps = [("spine", east_left - west_right),
                ("west strip", min(placed[name].xMin() for name in west) - die.xMin()),
                ("east strip", die.xMax() - max(placed[name].xMax() for name in east)),
                ("south strip", min(box.yMin() for box in placed.values()) - die.yMin()),
                ("north strip", die.yMax() - max(box.yMax() for box in placed.values()))]
        for name, width in gaps:
            print(f"{name:<28} {microns(top_block, width):>9.3f}")
            if width < 0:
                failures.append(f"{name} is negative")
    print()

    for failure in failures:
        print(f"design_figures: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("design_figures: PASS")


main()
