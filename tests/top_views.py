#!/usr/bin/env python3
import argparse
from pathlib import Path

from flat_timing import MEMORY, MODES, ROOT, SLICES, TESTS, Failure, check_netlist, check_spef, liberty, shown
from liberty_views import Comparison, parse_arguments, run_script, session

CORNERS = ("slow", "typical", "fast")
MAX_JOBS = 2


def arguments(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff/smm_top",
                        help="folder with the late and early views, smm_top_slow.lib, smm_top_slow_early.lib and so on")
    parser.add_argument("--flat", type=Path, default=ROOT / "build/flat",
                        help="folder with the flat netlists and parasitics that flat_timing.py wrote")
    return parse_arguments(parser, argv, ["handoff", "flat"], ROOT / "build/top_views", list(MODES), list(CORNERS),
                           MAX_JOBS, MAX_JOBS)


def flat_inputs(folder):
    netlists = [folder / "slice.v", folder / "top.v"]
    check_netlist(netlists[0], "smm_slice")
    check_netlist(netlists[1], "smm_top")
    check_spef(folder / "top.spef", "smm_top", "top")
    check_spef(folder / "slice.spef", "smm_slice", "slice")
    parasitics = [("", folder / "top.spef")] + [(instance, folder / "slice.spef") for instance in SLICES]
    sources = {}
    for level in ("slice", "top"):
        record = folder / f"{level}.parasitics"
        sources[level] = record.read_text().strip() if record.is_file() else "of unknown origin"
        if sources[level].startswith("estimated"):
            raise Failure(f"{level} parasitics are {sources[level]}; the comparison needs extracted ones")
    return netlists, parasitics, sources


def main(argv):
    args = arguments(argv)
    corners = ["slow"] if args.self_test else args.corners
    netlists, parasitics, sources = flat_inputs(args.flat)
    models = {corner: (args.handoff / f"smm_top_{corner}.lib", args.handoff / f"smm_top_{corner}_early.lib")
              for corner in corners}
    sdcs = {mode: ROOT / path for mode, path in MODES.items()}

    # both levels flat, as flat timing reads them
    def flat_session(mode, corner, folder):
        values = {"sdc": sdcs[mode], "liberty": liberty(comparison.kit, corner), "netlists": netlists,
                  "parasitics": [item for pair in parasitics for item in pair], "memory": MEMORY}
        return session("flat", mode, corner, folder, values, [TESTS / "flat_timing.tcl"], args.timeout)

    comparison = Comparison("top_views", "top_views", "smm_top", "flat", netlists[1], sdcs, models, flat_session,
                            args.jobs, args.timeout)
    if args.self_test:
        return comparison.self_test(args.out)
    heading = ["Liberty views of smm_top against flat timing, port by port"]
    for level, netlist in zip(("slice", "top"), netlists):
        heading.append(f"flat {level}: {shown(netlist)}, parasitics {sources[level]}")
    return comparison.check(args.modes, corners, args.out, heading)


if __name__ == "__main__":
    run_script(main, "top_views")
