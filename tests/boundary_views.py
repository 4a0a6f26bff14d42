#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import (MEMORY, MODES, ROOT, SLICES, TESTS, TIME_LIMIT_SECONDS, Failure, liberty, number, parse,
                         platform, run, session, show, shown, table, tcl_list)
from top_views import flat_inputs

CORNERS = ("slow", "typical", "fast")
READINGS = ("flow", "signoff")
CHECKS = ("setup", "hold")
MAX_JOBS = 4
BOUND_PS = 5.0
SHIFT_PS = 30.0
TOML = "signoff/smm_top.toml"
VIEWS = "build/slice/views"
# the top flow's allowance at slice pins, which its hold repair and ECO
# margins add to the top's own hold margin on paths into a slice input and
# paths that a slice launches
ALLOWANCE_SOURCE = "flow/top/corners.tcl"
ALLOWANCE_LINE = re.compile(r"^set ::block_pin_hold_allowance ([0-9]+(?:\.[0-9]+)?)\s*$", re.MULTILINE)
JUDGMENTS = ("both", "bound", "allowance")

# fields of each line of boundary.txt, as flat_timing.parse reads them
RECORDS = {"side": ("SSS",), "setup": ("N",), "hold": ("N",), "pin": ("SSSDDS",), "reference": ("SSNN",),
           "done": ("",)}

# what openroad may print while it reads the view side's LEF
VIEW_LOG = (r"\[INFO ODB-0227\] LEF file: .*", r"\[INFO ODB-0394\] Duplicate site .*")


def read_boundary(path, side, mode, corner):
    if not path.is_file():
        raise Failure(f"no boundary figures {shown(path)}")
    records = parse(path, RECORDS)
    if not records or records[-1] != ["done"] or records[0] != ["side", side, mode, corner]:
        raise Failure(f"{shown(path)} is not a whole {side} record of {mode} at {corner}")
    found = {"pins": {}, "references": {}, "whole": {}}
    for kind, *fields in records:
        if kind in CHECKS:
            found["whole"][kind] = float(fields[0])
        elif kind == "pin":
            instance, port, direction, setup, hold, held = fields
            if direction not in ("in", "out") or instance not in SLICES or held not in ("-", "0", "1", "X"):
                raise Failure(f"{shown(path)}: no slice pin {' '.join(fields)}")
            found["pins"][(instance, port)] = {"direction": direction, "setup": number(setup), "hold": number(hold),
                                               "held": held in ("0", "1")}
        elif kind == "reference":
            found["references"][fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    if len({instance for instance, _ in found["pins"]}) != len(SLICES):
        raise Failure(f"{shown(path)} holds pins of fewer than {len(SLICES)} slice instances")
    return found


# the slice's Liberty for each corner as signoff/smm_top.toml names it
def signoff_views(toml, views):
    if not toml.is_file():
        raise Failure(f"no sign-off configuration {shown(toml)}")
    with open(toml, "rb") as stream:
        config = tomllib.load(stream)
    macros = [macro for macro in config.get("macro", []) if macro.get("name") == "smm_slice"]
    if len(macros) != 1 or not isinstance(macros[0].get("lib"), dict):
        raise Failure(f"{shown(toml)} has no [[macro]] smm_slice with a lib table")
    named = {}
    for corner, path in macros[0]["lib"].items():
        path = Path(path)
        # a views folder other than the build's stands in for it
        if path.parent == Path(VIEWS):
            path = views / path.name
        named[corner] = path if path.is_absolute() else ROOT / path
    return named


def arguments(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, default=ROOT / VIEWS,
                        help="folder with the slice's LEF and its late and early views")
    parser.add_argument("--one-view", action="store_true",
                        help="read each corner's late view for both delays, for views without an early file")
    parser.add_argument("--flat", type=Path, default=ROOT / "build/flat",
                        help="folder with the netlists and parasitics that flat_timing.py wrote")
    parser.add_argument("--toml", type=Path, default=ROOT / TOML)
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/boundary_views")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--bound-ps", type=float, default=BOUND_PS,
                        help="how much better than flat the flow reading may read at a slice pin")
    parser.add_argument("--judge", choices=JUDGMENTS, default="both",
                        help="which verdict sets the exit status: the bound, the top flow's allowance at slice pins "
                             f"({ALLOWANCE_SOURCE}), or both; both are reported")
    parser.add_argument("--jobs", type=int, default=2, help=f"sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_SECONDS, help="seconds for each session")
    parser.add_argument("--self-test", action="store_true",
                        help=f"shift one hold arc of the fast view by {SHIFT_PS:.0f} ps and expect a failure")
    args = parser.parse_args(argv)
    for name in ("views", "flat", "toml", "out"):
        setattr(args, name, Path(os.path.abspath(getattr(args, name))))
    args.jobs = max(1, min(args.jobs, MAX_JOBS))
    return args


# The allowance as the top's flow sets it: one line, or the check fails.
def top_allowance():
    path = ROOT / ALLOWANCE_SOURCE
    if not path.is_file():
        raise Failure(f"no {ALLOWANCE_SOURCE}, which sets the top flow's allowance at slice pins")
    found = ALLOWANCE_LINE.findall(path.read_text())
    if len(found) != 1:
        raise Failure(f"{ALLOWANCE_SOURCE} sets ::block_pin_hold_allowance {len(found)} times, not once")
    return float(found[0])


# Hold checks at slice pins where the flow reads better than flat timing by
# more than the allowance: the top's flow pads such a path and judges it met
# while flat timing reads it under the top's hold margin. A pin with a flat
# path and none in the reading is unjudged by the flow, and counts too.
def beyond_allowance(rows, allowance):
    return [item for item in misses(rows, allowance) if item[1] == "hold"]


# the views of each reading by corner, as (late, early)
def readings(args, corners):
    chosen = {"flow": {}, "signoff": {}}
    named = signoff_views(args.toml, args.views)
    for corner in corners:
        late = args.views / f"smm_slice_{corner}.lib"
        early = late if args.one_view else args.views / f"smm_slice_{corner}_early.lib"
        chosen["flow"][corner] = (late, early)
        if corner not in named:
            raise Failure(f"{shown(args.toml)} names no smm_slice view at {corner}")
        one = late if args.one_view else named[corner]
        chosen["signoff"][corner] = (one, one)
    for views in chosen.values():
        for pair in views.values():
            for path in pair:
                if not path.is_file():
                    raise Failure(f"no slice view {shown(path)}")
    return chosen


def lefs(kit, views):
    found = [kit / "lef/asap7_tech_1x_201209.lef"]
    found += [kit / f"lef/asap7sc7p5t_28_{threshold}_1x_220121a.lef" for threshold in ("L", "R", "SL")]
    found += [kit / f"lef/{MEMORY}.lef", views / "smm_slice.lef"]
    for path in found:
        if not path.is_file():
            raise Failure(f"no LEF {shown(path)}")
    return found


def flat_side(mode, corner, kit, netlists, parasitics, out, timeout):
    folder = out / "flat"
    (folder / f"{mode}_{corner}" / "boundary.txt").unlink(missing_ok=True)
    _, seconds = session(mode, corner, netlists, parasitics, kit, folder, timeout,
                         after=["set side flat", f"source {{{TESTS / 'boundary_views.tcl'}}}"])
    return read_boundary(folder / f"{mode}_{corner}" / "boundary.txt", "flat", mode, corner), seconds


def view_side(mode, corner, views, kit, netlists, parasitics, folder, timeout, lef_files):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "boundary.txt").unlink(missing_ok=True)
    late, early = views
    values = {"side": "view", "mode": mode, "corner": corner, "lefs": lef_files, "liberty": liberty(kit, corner),
              "late_view": late, "early_view": early, "netlist": netlists[1], "spef": parasitics[0][1],
              "sdc": ROOT / MODES[mode], "out": folder}
    lines = [f"set {name} [list {tcl_list(text)}]" if isinstance(text, list) else f"set {name} {{{text}}}"
             for name, text in values.items()]
    lines.append(f"source {{{TESTS / 'boundary_views.tcl'}}}")
    settings = folder / "settings.tcl"
    settings.write_text("\n".join(lines) + "\n")
    log = folder / "openroad.log"
    start = time.time()
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(settings)], log, timeout)
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        if line.strip() and not any(re.fullmatch(pattern, line) for pattern in VIEW_LOG):
            raise Failure(f"unexpected line {number} of {shown(log)}: {line}")
    return read_boundary(folder / "boundary.txt", "view", mode, corner), time.time() - start


# Every session of a run: the flat ones first, since they take longest, and
# one view session for each set of views, mode and corner.
def sessions(args, kit, chosen, modes, corners, out):
    netlists, parasitics, sources = flat_inputs(args.flat)
    lef_files = lefs(kit, args.views)
    tasks = {}
    for mode in modes:
        for corner in corners:
            tasks[("flat", mode, corner)] = (flat_side, mode, corner, kit, netlists, parasitics, out, args.timeout)
    first = {}
    shared = {}
    for reading, views in chosen.items():
        for mode in modes:
            for corner in corners:
                key = (reading, mode, corner)
                same = (views[corner], mode, corner)
                if same in first:
                    shared[key] = first[same]
                    continue
                first[same] = key
                tasks[key] = (view_side, mode, corner, views[corner], kit, netlists, parasitics,
                              out / f"{reading}_{mode}_{corner}", args.timeout, lef_files)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {key: pool.submit(*task) for key, task in tasks.items()}
    failed = [f"{' '.join(key)}: {job.exception()}" for key, job in jobs.items() if job.exception()]
    if failed:
        raise Failure("\n".join(failed))
    results = {key: job.result() for key, job in jobs.items()}
    for key, source in shared.items():
        results[key] = results[source]
    return results, shared, sources


def family_of(port, direction):
    return f"{port.split('_')[0]} {direction}"


# Reading less flat at every slice pin: positive where the reading is
# better (optimistic). A pin timed flat and not in the reading is counted
# apart, since nothing checks it there.
def compare(flat, reading):
    rows = []
    for key in sorted(set(flat["pins"]) | set(reading["pins"])):
        flat_pin = flat["pins"].get(key)
        view_pin = reading["pins"].get(key)
        direction = (flat_pin or view_pin)["direction"]
        if flat_pin and view_pin and flat_pin["direction"] != view_pin["direction"]:
            raise Failure(f"{'/'.join(key)} is an {flat_pin['direction']} pin flat and an {view_pin['direction']} one "
                          "in the reading")
        row = {"instance": key[0], "port": key[1], "direction": direction, "family": family_of(key[1], direction),
               "held": bool(view_pin and view_pin["held"])}
        for check in CHECKS:
            flat_slack = flat_pin[check] if flat_pin else None
            view_slack = view_pin[check] if view_pin else None
            difference = None if flat_slack is None or view_slack is None else view_slack - flat_slack
            row[check] = (flat_slack, view_slack, difference)
        rows.append(row)
    return rows


# A pin that the reading holds by case analysis starts and ends no path
# there.
def misses(rows, bound):
    found = []
    for row in rows:
        if row["held"]:
            continue
        for check in CHECKS:
            flat_slack, view_slack, difference = row[check]
            if flat_slack is not None and view_slack is None:
                found.append((float("inf"), check, row))
            elif difference is not None and difference > bound:
                found.append((difference, check, row))
    return sorted(found, key=lambda item: -item[0])


def extremes(items):
    known = [item for item in items if item[0] is not None]
    if not known:
        return None, None
    return max(known, key=lambda item: item[0]), min(known, key=lambda item: item[0])


# most better and most worse, 0 where the reading is never on that side
def cell(best, worst):
    if best is None:
        return "-"
    return "/".join(f"{value:+.1f}" if abs(value) >= 0.05 else "0.0" for value in (max(best[0], 0.0),
                                                                                   min(worst[0], 0.0)))


def report(args, chosen, results, shared, sources, modes, corners, elapsed):
    lines = ["Slice boundaries of smm_top through the slice's Liberty views, against flat timing", ""]
    lines.append(f"top netlist {shown(args.flat / 'top.v')}, parasitics {sources['top']}")
    lines.append(f"slice netlist {shown(args.flat / 'slice.v')}, parasitics {sources['slice']} (flat side)")
    for reading, views in chosen.items():
        for corner in corners:
            late, early = views[corner]
            how = f"{shown(late)} for both delays" if late == early else f"{shown(late)} -max, {shown(early)} -min"
            lines.append(f"{reading} reading at {corner}: {how}")
    if args.one_view:
        lines.append("The slice has one view a corner (--one-view), which both readings take for both delays.")
    else:
        lines.append(f"sign-off views as named in {shown(args.toml)}")
    for key, source in sorted(shared.items()):
        lines.append(f"{' '.join(key)} reads the same views as {' '.join(source)}, so one session serves both")
    lines.append("Each reading is an openroad session on the top's netlist with the slice LEF, so the port budgets "
                 "count from the top's own registers as in the top's flow. Flat timing is one sta session for each "
                 "mode and corner, as tests/flat_timing.py runs it, with the same netlists and parasitics.")
    lines.append("A pin's slack is that of the worst path through it: at the view's pin, and flat at the leaf pins "
                 "just across it. Difference is the reading less flat, positive where the reading is better "
                 "(optimistic). Times are in ps.")
    lines.append("")

    # whole design and references
    rows = []
    for mode in modes:
        for corner in corners:
            flat, seconds = results[("flat", mode, corner)]
            row = [mode, corner, show(flat["whole"]["setup"]), show(flat["whole"]["hold"]), f"{seconds:.0f}"]
            for reading in READINGS:
                found, seconds = results[(reading, mode, corner)]
                row += [show(found["whole"]["setup"]), show(found["whole"]["hold"]), f"{seconds:.0f}"]
            rows.append(row)
    lines.append("worst slack of the whole design and the sessions' run times")
    lines.append(table(["mode", "corner", "flat setup", "hold", "s", "flow setup", "hold", "s",
                        "sign-off setup", "hold", "s"], rows))
    lines.append("")
    rows = []
    for mode in modes:
        for corner in corners:
            for side in ("flat",) + READINGS:
                references = results[(side, mode, corner)][0]["references"]
                for clock, (pin, early, late) in sorted(references.items()):
                    rows.append([mode, corner, side, clock, pin, show(early), show(late)])
    lines.append("registers that the port budgets count from, with their early and late clock arrival")
    lines.append(table(["mode", "corner", "side", "clock", "register", "early", "late"], rows))
    lines.append("")

    # comparisons
    compared = {}
    for reading in READINGS:
        for mode in modes:
            for corner in corners:
                compared[(reading, mode, corner)] = compare(results[("flat", mode, corner)][0],
                                                            results[(reading, mode, corner)][0])
    held = {}
    for (reading, mode, corner), rows_found in compared.items():
        for row in rows_found:
            if row["held"]:
                held.setdefault(row["port"], set()).add(f"{reading} {mode}")
        compared[(reading, mode, corner)] = [row for row in rows_found if not row["held"]]
    for port, where in sorted(held.items()):
        lines.append(f"{port} is held by case analysis in the reading ({', '.join(sorted(where))}), so it is not "
                     "compared there")
    timed = {row["port"] for rows_found in compared.values() for row in rows_found
             if any(value is not None for check in CHECKS for value in row[check][:2])}
    untimed = sorted({row["port"] for rows_found in compared.values() for row in rows_found} - timed)
    if untimed:
        lines.append(f"slice pins without a path on either side in any session, left out below: {', '.join(untimed)}")
        lines.append("")
    rows = []
    for reading in READINGS:
        for check in CHECKS:
            for direction in ("in", "out"):
                for corner in corners:
                    items = [(row[check][2], f"{row['instance']}/{row['port']} {mode}")
                             for mode in modes for row in compared[(reading, mode, corner)]
                             if row["direction"] == direction]
                    best, worst = extremes(items)
                    rows.append([reading, check, f"slice {direction}puts", corner,
                                 show(best[0]) if best else "-", best[1] if best else "-",
                                 show(worst[0]) if worst else "-", worst[1] if worst else "-"])
    lines.append("summary: the largest difference each way at any slice pin, both modes")
    lines.append(table(["reading", "check", "pins", "corner", "most better", "at", "most worse", "at"], rows))
    lines.append("")
    for reading in READINGS:
        for check in CHECKS:
            grouped = {}
            for (name, mode, corner), rows_found in compared.items():
                if name != reading:
                    continue
                for row in rows_found:
                    if row["port"] not in untimed:
                        grouped.setdefault((row["family"], row["instance"]), []).append((row[check][2], None))
            families = sorted({family for family, _ in grouped})
            rows = [[family] + [cell(*extremes(grouped.get((family, instance), []))) for instance in SLICES]
                    for family in families]
            lines.append(f"{reading} reading, {check}: most better/most worse than flat at any pin of the family, "
                         f"over both modes and {', '.join(corners)}")
            lines.append(table(["ports"] + SLICES, rows))
            lines.append("")

    # pins timed on one side only
    rows = []
    for (reading, mode, corner), rows_found in compared.items():
        for check in CHECKS:
            for label, test in (("flat only", lambda f, v: f is not None and v is None),
                                ("reading only", lambda f, v: f is None and v is not None)):
                names = sorted({row["port"] for row in rows_found if test(*row[check][:2])})
                if names:
                    rows.append([reading, mode, corner, check, label, len(names), ", ".join(names[:4])])
    if rows:
        lines.append("slice pins with a path on one side only (pins named once for all instances)")
        lines.append(table(["reading", "mode", "corner", "check", "timed", "ports", "first"], rows))
        lines.append("")

    # per pin
    with open(args.out / "pins.tsv", "w") as stream:
        stream.write("\t".join(["reading", "mode", "corner", "instance", "port", "direction", "setup flat",
                                "setup reading", "setup difference", "hold flat", "hold reading",
                                "hold difference"]) + "\n")
        for (reading, mode, corner), rows_found in compared.items():
            for row in rows_found:
                fields = [reading, mode, corner, row["instance"], row["port"], row["direction"]]
                for check in CHECKS:
                    fields += [show(value, 2) for value in row[check]]
                stream.write("\t".join(fields) + "\n")

    # verdict on the flow reading
    found = []
    for (reading, mode, corner), rows_found in compared.items():
        if reading == "flow":
            found += [(difference, check, row, mode, corner) for difference, check, row in misses(rows_found,
                                                                                                   args.bound_ps)]
    found.sort(key=lambda item: -item[0])
    if found:
        rows = [[mode, corner, check, f"{row['instance']}/{row['port']}", show(row[check][0]),
                 show(row[check][1]), "no path" if difference == float("inf") else show(difference)]
                for difference, check, row, mode, corner in found[:20]]
        lines.append(f"flow reading better than flat by more than {args.bound_ps:g} ps, the worst 20 of {len(found)}")
        lines.append(table(["mode", "corner", "check", "pin", "flat", "flow", "difference"], rows))
        lines.append("")
    # verdict on the top flow's allowance at slice pins
    beyond = []
    largest = None
    for (reading, mode, corner), rows_found in compared.items():
        if reading != "flow":
            continue
        beyond += [(difference, check, row, mode, corner) for difference, check, row
                   in beyond_allowance(rows_found, args.allowance)]
        for row in rows_found:
            difference = row["hold"][2]
            if difference is not None and (largest is None or difference > largest[0]):
                largest = (difference, f"{row['instance']}/{row['port']}", mode, corner)
    beyond.sort(key=lambda item: -item[0])
    if beyond:
        rows = [[mode, corner, f"{row['instance']}/{row['port']}", show(row["hold"][0]), show(row["hold"][1]),
                 "no path" if difference == float("inf") else show(difference)]
                for difference, check, row, mode, corner in beyond[:20]]
        lines.append(f"flow reading of hold better than flat by more than the top flow's allowance of "
                     f"{args.allowance:g} ps, the worst 20 of {len(beyond)}")
        lines.append(table(["mode", "corner", "pin", "flat", "flow", "difference"], rows))
        lines.append("")

    lines.append(f"ran {len(results) - len(shared)} sessions, at most {args.jobs} at once, in {elapsed:.0f} s; "
                 f"per pin figures in {shown(args.out / 'pins.tsv')}")
    judged = {"bound": args.judge in ("both", "bound"), "allowance": args.judge in ("both", "allowance")}
    aside = "" if judged["bound"] else " (reported, not judged: --judge allowance)"
    if found:
        difference, check, row, mode, corner = found[0]
        worst = "no path in the reading" if difference == float("inf") else f"{difference:+.1f} ps"
        lines.append(f"boundary views: FAIL {len(found)} pin checks of the flow reading better than flat by more "
                     f"than {args.bound_ps:g} ps, the worst {row['instance']}/{row['port']} {check} in {mode} at "
                     f"{corner} ({worst}); the sign-off reading is reported, not judged{aside}")
    else:
        lines.append(f"boundary views: PASS, no pin of the flow reading better than flat by more than "
                     f"{args.bound_ps:g} ps; the sign-off reading is reported, not judged{aside}")
    aside = "" if judged["allowance"] else " (reported, not judged: --judge bound)"
    if largest is None:
        raise Failure("no slice pin has a hold path in both the flow reading and flat timing")
    if beyond:
        difference, check, row, mode, corner = beyond[0]
        worst = "no path in the reading" if difference == float("inf") else f"{difference:+.1f} ps"
        lines.append(f"boundary allowance: FAIL {len(beyond)} hold checks at slice pins of the flow reading better "
                     f"than flat by more than the top flow's allowance of {args.allowance:g} ps "
                     f"({ALLOWANCE_SOURCE}), the worst {row['instance']}/{row['port']} in {mode} at {corner} "
                     f"({worst}){aside}")
    else:
        difference, pin, mode, corner = largest
        lines.append(f"boundary allowance: PASS, hold at every slice pin of the flow reading within the top flow's "
                     f"allowance of {args.allowance:g} ps of flat ({ALLOWANCE_SOURCE}); the largest {difference:+.1f} "
                     f"ps at {pin} in {mode} at {corner}{aside}")
    failed = (judged["bound"] and found) or (judged["allowance"] and beyond)
    return lines, failed


def main(argv):
    args = arguments(argv)
    kit = platform()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(args, kit)
    start = time.time()
    args.allowance = top_allowance()
    chosen = readings(args, args.corners)
    results, shared, sources = sessions(args, kit, chosen, args.modes, args.corners, args.out)
    lines, found = report(args, chosen, results, shared, sources, args.modes, args.corners, time.time() - start)
    return finish(args.out / "boundary_views.txt", lines, found)


def finish(path, lines, failed):
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    print(text, end="")
    return 1 if failed else 0


# one input's hold constraint made smaller, every value of both edges
def shift_hold(text, port, shift):
    head = re.search(rf'\bpin\("{re.escape(port)}"\)\s*\{{', text)
    if head is None:
        raise Failure(f"the view has no pin {port}")
    end = re.compile(r'\b(pin|bus)\(').search(text, head.end())
    end = end.start() if end else len(text)
    kind = re.compile(r"timing_type\s*:\s*hold_rising;").search(text, head.end(), end)
    if kind is None:
        raise Failure(f"{port} has no hold arc")
    group = text.rindex("timing()", head.end(), kind.start())
    depth = 0
    for index in range(text.index("{", group), end):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    section = text[group:index]

    def moved(found):
        return found.group(1) + re.sub(r"-?[0-9.]+(?:e[-+]?[0-9]+)?",
                                       lambda item: f"{float(item.group(0)) - shift:.5f}", found.group(2))

    changed, count = re.subn(r'((?:rise|fall)_constraint\([^)]*\)\s*\{[^{}]*?values\()([^)]*)', moved, section)
    if count != 2:
        raise Failure(f"{port}: found {count} hold constraint tables, not 2")
    return text[:group] + changed + text[index:]


# The fast view with one input's hold arc 30 ps shorter is read beside the
# views as given. Against flat timing that pin must read 30 ps better on
# every instance, and nothing else move. Against the views as given, which
# pass against themselves, the shifted views must fail at that pin alone.
def self_test(args, kit):
    folder = args.out / "self_test"
    start = time.time()
    mode, corner = "func", "fast"
    late, early = readings(args, [corner])["flow"][corner]
    netlists, parasitics, _ = flat_inputs(args.flat)
    lef_files = lefs(kit, args.views)
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        flat_job = pool.submit(flat_side, mode, corner, kit, netlists, parasitics, folder, args.timeout)
        good_job = pool.submit(view_side, mode, corner, (late, early), kit, netlists, parasitics,
                               folder / "views_as_given", args.timeout, lef_files)
        flat, good = flat_job.result()[0], good_job.result()[0]

        timed = [row for row in compare(flat, good)
                 if row["direction"] == "in" and None not in row["hold"][:2]]
        if not timed:
            raise Failure("no slice input with a hold path on both sides")
        port = min(timed, key=lambda row: row["hold"][0])["port"]
        shifted = folder / "shifted" / early.name
        shifted.parent.mkdir(parents=True, exist_ok=True)
        shifted.write_text(shift_hold(early.read_text(), port, SHIFT_PS))
        views = (shifted, shifted) if late == early else (late, shifted)
        bad = pool.submit(view_side, mode, corner, views, kit, netlists, parasitics, folder / "views_shifted",
                          args.timeout, lef_files).result()[0]

    lines = [f"{port} hold arc {SHIFT_PS:.0f} ps shorter in {shown(shifted)}, the slice input with the least flat "
             f"hold slack, {mode} at {corner}", ""]
    # A slice output that feeds the pin can move with it, so only inputs are
    # held to their old figures.
    before = {(row["instance"], row["port"]): row["hold"][2] for row in compare(flat, good) if row["direction"] == "in"}
    after = {(row["instance"], row["port"]): row["hold"][2] for row in compare(flat, bad) if row["direction"] == "in"}
    moved = {key: after[key] - before[key] for key in before if before[key] is not None and after.get(key) is not None}
    on_pin = [change for (instance, name), change in moved.items() if name == port]
    others = [f"{instance}/{name}" for (instance, name), change in moved.items()
              if name != port and abs(change) > 0.05]
    flat_misses = misses(compare(flat, bad), args.bound_ps)
    lines.append(f"against flat timing: {len(flat_misses)} pin checks over {args.bound_ps:g} ps with the shifted view; "
                 f"{port} moved by {', '.join(f'{change:+.2f}' for change in on_pin)} ps, {len(others)} other inputs "
                 "moved")
    caught = {"flat timing": bool(flat_misses) and len(on_pin) == len(SLICES) and not others
              and all(abs(change - SHIFT_PS) < 0.5 for change in on_pin)}

    itself = misses(compare(good, good), args.bound_ps)
    shifted_misses = misses(compare(good, bad), args.bound_ps)
    pins = sorted({f"{row['instance']}/{row['port']} {check}" for _, check, row in shifted_misses
                   if row["direction"] == "in"})
    lines.append(f"against the views as given: {len(itself)} pin checks over {args.bound_ps:g} ps as given, "
                 f"{len(shifted_misses)} shifted ({', '.join(pins[:3])}{', ...' if len(pins) > 3 else ''})")
    caught["the views as given"] = not itself and pins == sorted(f"{instance}/{port} hold" for instance in SLICES)
    missed = [name for name, seen in caught.items() if not seen]
    lines += [f"  against {name}: {'NOT caught' if name in missed else 'failed as expected'}" for name in caught]

    outcome = f"FAIL, not caught against {' and '.join(missed)}" if missed else \
        f"PASS, the shifted view failed on {port} of every instance alone"
    lines.append(f"boundary views self-test: {outcome} ({time.time() - start:.0f} s)")
    return finish(args.out / "self_test.txt", lines, missed)


if __name__ == "__main__":
    try:
        status = main(sys.argv[1:])
    except Failure as error:
        print(f"boundary views: FAIL {error}")
        status = 1
    sys.exit(status)
