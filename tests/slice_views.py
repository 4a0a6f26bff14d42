#!/usr/bin/env python3
import argparse
from pathlib import Path

from flat_timing import ROOT, TESTS, check_netlist, check_spef, liberty, shown
from liberty_views import Comparison, parse_arguments, run_script, session

MODES = {"func": "constraints/smm_slice_func.sdc", "shift": "constraints/smm_slice_shift.sdc"}
CORNERS = ("slow", "typical", "fast")
MAX_JOBS = 4


def arguments(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=ROOT / "build/slice/views",
                        help="the slice flow's views folder: smm_slice.v, smm_slice_CORNER.spef, smm_slice_CORNER.lib "
                             "and smm_slice_CORNER_early.lib")
    parser.add_argument("--late-only", action="store_true",
                        help="views without an early file; the late view serves min analysis too")
    return parse_arguments(parser, argv, ["views"], ROOT / "build/checks/slice_views", list(MODES), list(CORNERS),
                           2, MAX_JOBS)


def main(argv):
    args = arguments(argv)
    corners = ["slow"] if args.self_test else args.corners
    netlist = args.views / "smm_slice.v"
    check_netlist(netlist, "smm_slice")
    spefs = {corner: args.views / f"smm_slice_{corner}.spef" for corner in corners}
    for corner, spef in spefs.items():
        check_spef(spef, "smm_slice", corner)
    models = {corner: (args.views / f"smm_slice_{corner}.lib",
                       args.views / f"smm_slice_{corner}{'' if args.late_only else '_early'}.lib")
              for corner in corners}
    sdcs = {mode: ROOT / path for mode, path in MODES.items()}

    def layout_session(mode, corner, folder):
        values = {"sdc": sdcs[mode], "liberty": liberty(comparison.kit, corner), "netlist": netlist,
                  "design": "smm_slice", "spef": spefs[corner]}
        return session("layout", mode, corner, folder, values, [TESTS / "slice_views.tcl"], args.timeout)

    comparison = Comparison("slice views", "slice_views", "smm_slice", "layout", netlist, sdcs, models,
                            layout_session, args.jobs, args.timeout)
    if args.self_test:
        return comparison.self_test(args.out)
    heading = ["Liberty views of smm_slice against the slice's own timing, port by port",
               f"layout: {shown(netlist)} with its own extraction at each corner "
               f"({', '.join(shown(spef) for spef in spefs.values())})"]
    if args.late_only:
        heading.append("The views have no early file, so the late view serves min analysis too.")
    return comparison.check(args.modes, corners, args.out, heading)


if __name__ == "__main__":
    run_script(main, "slice views")
