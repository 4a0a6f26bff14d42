#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import (MEMORY, MODES, ROOT, SLICES, TESTS, TIME_LIMIT_SECONDS, Failure, check_netlist, check_spef,
                         liberty, parse, platform, run, show, shown, table, tcl_list)

CORNERS = ("slow", "fast")
MAX_JOBS = 2
SHIFT_PS = 30.0

# The views' setup and hold constraints are scalars found with the SDC's
# BUFx2 at every port, as in flat timing. In the wrapper that driver sees
# the view's pin capacitance without the port's wire, so its delay and slew,
# and with them the first cell's delay, differ from flat by up to 3 ps at
# each end. Load interpolation on the output arcs (10 fF between the 5.76
# and 11.52 fF points) adds well under 1 ps, so a view may read 5 ps better
# than flat.
TOLERANCE_PS = 5.0

# write_timing_model writes the supply pins as plain input pins, which the
# flat netlist does not have
SUPPLIES = ("VDD", "VSS")

NUMBER = r"-?(?:[0-9.]+(?:e[-+]?[0-9]+)?|INF)"
LINES = {
    "side": r"side\t(flat|view)",
    "clock": r"clock\t(\w+)\t([01])",
    "reference": rf"reference\t(\w+)\t(\S+)\t({NUMBER})\t({NUMBER})",
    "port": rf"port\t(\S+)\t(input|output|clock)\t([01X])" + rf"\t({NUMBER})" * 9,
    "latency": rf"latency\t(\w+)\t(derated|plain)\t(\d+)\t({NUMBER})\t({NUMBER})",
    "done": r"done",
}


def value(text):
    number = float(text)
    return None if math.isinf(number) or abs(number) > 1e20 else number


def read_ports(path, side):
    if not path.is_file():
        raise Failure(f"no port figures {shown(path)}")
    figures = {"ports": {}, "clocks": {}, "references": {}, "latency": {}}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        kind = line.split("\t")[0]
        found = re.fullmatch(LINES.get(kind, r"(?!)"), line)
        if not found:
            raise Failure(f"unparsed line {number} of {shown(path)}: {line}")
        fields = found.groups()
        if kind == "side" and fields[0] != side:
            raise Failure(f"{shown(path)} holds the {fields[0]} side, not the {side} side")
        elif kind == "clock":
            figures["clocks"][fields[0]] = fields[1] == "1"
        elif kind == "reference":
            figures["references"][fields[0]] = (fields[1], value(fields[2]), value(fields[3]))
        elif kind == "port":
            times = [value(text) for text in fields[3:]]

            # A port held by set_case_analysis starts no path, yet OpenSTA
            # gives it a slack against a required time of 0.
            if fields[2] != "X":
                times[0:4] = [None] * 4
            figures["ports"][fields[0]] = {
                "direction": fields[1], "constant": fields[2] != "X",
                "slack": {"max": times[0:2], "min": times[2:4]},
                "arrival": {"max": times[4:6], "min": times[6:8]},
                "slew": times[8]}
        elif kind == "latency":
            figures["latency"][(fields[0], fields[1])] = (int(fields[2]), value(fields[3]), value(fields[4]))
    if not lines or lines[-1] != "done":
        raise Failure(f"{shown(path)} stops before its end")
    unpropagated = [clock for clock, propagated in figures["clocks"].items() if not propagated]
    if unpropagated:
        raise Failure(f"{side}: clocks {' '.join(unpropagated)} are not propagated")
    return figures


def family_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# data and clock ports of the flat netlist's smm_top, bit by bit
def netlist_ports(netlist):
    text = netlist.read_text(errors="replace")
    header = re.search(r"^module smm_top\b.*?\);", text, re.DOTALL | re.MULTILINE)
    if header is None:
        raise Failure(f"no module smm_top in {shown(netlist)}")
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE)
    if not declarations:
        raise Failure(f"no port declarations in smm_top of {shown(netlist)}")
    ports = {}
    for direction, high, low, name in declarations:
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return declarations, ports


# pins of the view's smm_top cell with the timing types on each
def view_pins(path):
    if not path.is_file():
        raise Failure(f"no view {shown(path)}")
    text = path.read_text(errors="replace")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise Failure(f"{shown(path)} is not in ps")
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)
    if cells != ["smm_top"]:
        raise Failure(f"{shown(path)} holds the cells {cells}, not smm_top alone")
    heads = list(re.finditer(r'\b(pin|bus)\("([^"]+)"\)\s*\{', text))
    pins = {}
    for head, following in zip(heads, heads[1:] + [None]):
        if head.group(1) != "pin":
            continue
        body = text[head.end():following.start() if following else len(text)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[head.group(2)] = {
            "direction": direction.group(1) if direction else None,
            "types": set(re.findall(r"timing_type\s*:\s*(\w+)", body))}
    return text, pins


def clock_tree_paths(text, clock):
    head = re.search(rf'\bpin\("{clock}"\)\s*\{{', text)
    if head is None:
        raise Failure(f"the view has no pin {clock}")
    following = re.compile(r'\b(pin|bus)\(').search(text, head.end())
    body = text[head.end():following.start() if following else len(text)]
    paths = {}
    for kind in ("min", "max"):
        pattern = rf'timing_type\s*:\s*{kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\("([-0-9.]+)"\)'
        found = re.search(pattern, body)
        if found is None:
            raise Failure(f"the view's pin {clock} has no {kind} clock tree path")
        paths[kind] = float(found.group(1))
    return paths


def inputs(args):
    folder = args.flat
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
    sdc = args.sdc
    if not sdc.is_file():
        raise Failure(f"no SDC {shown(sdc)}")
    return netlists, parasitics, sources, sdc


def settings(folder, values, sources):
    lines = [f"set {name} {{{text}}}" if isinstance(text, (str, Path)) else f"set {name} [list {tcl_list(text)}]"
             for name, text in values.items()]
    lines += [f"source {{{path}}}" for path in sources]
    path = folder / "settings.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


def session(side, corner, folder, values, sources, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("ports.txt", "figures.txt", "port_paths.txt"):
        (folder / stale).unlink(missing_ok=True)
    script = settings(folder, dict(values, side=side, corner=corner, out=folder), sources)
    log = folder / "sta.log"
    start = time.time()
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, timeout)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if lines:
        raise Failure(f"the {side} session at {corner} printed {len(lines)} lines in {shown(log)}, "
                      f"the first: {lines[0]}")
    return read_ports(folder / "ports.txt", side), time.time() - start


def flat_session(corner, kit, netlists, parasitics, sdc, out, timeout):
    folder = out / f"flat_{corner}"
    values = {"mode": "func", "sdc": sdc, "liberty": liberty(kit, corner), "netlists": netlists,
              "parasitics": [item for pair in parasitics for item in pair], "memory": MEMORY}
    figures, seconds = session("flat", corner, folder, values,
                               [TESTS / "flat_timing.tcl", TESTS / "top_views.tcl"], timeout)
    whole = {record[0]: record[1:] for record in parse(folder / "figures.txt")}
    figures["whole"] = {check: float(whole[check][0]) for check in ("setup", "hold")}
    return figures, seconds


def wrapper(declarations, path):
    names = [name for _, _, _, name in declarations]
    lines = [f"module smm_top_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};"
              for direction, high, low, name in declarations]
    lines.append(f"  smm_top u_top ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# The late view is read for max and the early one for min, as integration
# reads them.
def view_session(corner, kit, model, declarations, sdc, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "wrapper.v"
    wrapper(declarations, netlist)
    late, early = model
    values = {"sdc": sdc, "liberty": liberty(kit, corner), "late_model": late, "early_model": early, "wrapper": netlist,
              "wrapper_module": "smm_top_wrapper"}
    return session("view", corner, folder, values, [TESTS / "top_views.tcl"], timeout)


# Slack of one port and check, the worst edge. The view's slack is moved to
# the flat side's port times first: the SDC counts every port budget from
# the register nearest the mean clock arrival, which is a register deep in
# the tree in flat timing but the model's own clock pin in the wrapper.
def port_slack(name, flat, view, check):
    delay = "max" if check == "setup" else "min"
    sign = 1 if check == "setup" else -1
    flat_worst = view_worst = None
    shifts = []
    for edge in (0, 1):
        flat_slack = flat["slack"][delay][edge]
        view_slack = view["slack"][delay][edge]
        flat_arrival = flat["arrival"][delay][edge]
        view_arrival = view["arrival"][delay][edge]
        if flat_slack is not None:
            flat_worst = flat_slack if flat_worst is None else min(flat_worst, flat_slack)
        if view_slack is None:
            continue
        if flat_arrival is None or view_arrival is None:
            raise Failure(f"{name} has a {check} slack and no arrival")
        if flat["direction"] == "input":
            shift = flat_arrival - view_arrival
            moved = view_slack - sign * shift
        else:
            if flat_slack is None:
                raise Failure(f"{name} has a {check} path in the view and none flat")
            shift = (flat_arrival + sign * flat_slack) - (view_arrival + sign * view_slack)
            moved = view_slack + sign * shift
        shifts.append(shift)
        view_worst = moved if view_worst is None else min(view_worst, moved)
    return flat_worst, view_worst, shifts


def reference_shifts(flat, view):
    shifts = {}
    for clock in flat["references"]:
        if clock not in view["references"]:
            raise Failure(f"clock {clock} has a reference register flat but none in the view")
        flat_pin, flat_early, flat_late = flat["references"][clock]
        view_pin, view_early, view_late = view["references"][clock]
        shifts[clock] = {"setup": flat_late - view_late, "hold": flat_early - view_early,
                         "pins": (flat_pin, view_pin)}
    return shifts


def compare(flat, view, corner):
    names = sorted(set(flat["ports"]) | set(view["ports"]))
    missing = [name for name in names if name not in flat["ports"] or name not in view["ports"]]
    if missing:
        raise Failure(f"{corner}: {len(missing)} ports on one side only, the first: {', '.join(missing[:5])}")
    references = reference_shifts(flat, view)
    # ports without an input or output delay, the resets, have no reference
    known = {check: [0.0] + [shift[check] for shift in references.values()] for check in ("setup", "hold")}
    bits = []
    for name in names:
        flat_port, view_port = flat["ports"][name], view["ports"][name]
        if flat_port["direction"] != view_port["direction"]:
            raise Failure(f"{corner}: {name} is an {flat_port['direction']} flat and an {view_port['direction']} "
                          "in the view")
        if flat_port["direction"] == "clock":
            continue
        row = {"port": name, "family": family_of(name), "direction": flat_port["direction"]}
        for check in ("setup", "hold"):
            flat_slack, view_slack, shifts = port_slack(name, flat_port, view_port, check)
            for shift in shifts:
                if not any(abs(shift - reference) < 0.05 for reference in known[check]):
                    raise Failure(f"{corner}: {name} port times differ by {shift:.2f} ps between the sides, "
                                  f"not by a clock's reference shift for {check}")
            raw = view_port["slack"]["max" if check == "setup" else "min"]
            raw = [slack for slack in raw if slack is not None]
            row[check] = (flat_slack, view_slack, min(raw) if raw else None)
        bits.append(row)
    return bits


def difference(flat_slack, view_slack):
    if flat_slack is None or view_slack is None:
        return None
    return view_slack - flat_slack


# Worst flat and view slack of each family, and the most optimistic bit.
# A bit with a flat path and none in the view counts as optimistic without
# bound, since nothing checks it at integration.
def families(bits):
    grouped = {}
    for row in bits:
        grouped.setdefault((row["family"], row["direction"]), []).append(row)
    summary = []
    for (family, direction), rows in sorted(grouped.items()):
        entry = {"family": family, "direction": direction, "bits": len(rows)}
        for check in ("setup", "hold"):
            flat_values = [row[check][0] for row in rows if row[check][0] is not None]
            view_values = [row[check][1] for row in rows if row[check][1] is not None]
            raw_values = [row[check][2] for row in rows if row[check][2] is not None]
            diffs = [(difference(row[check][0], row[check][1]), row["port"]) for row in rows]
            unchecked = [row["port"] for row in rows if row[check][0] is not None and row[check][1] is None]
            spare = [row["port"] for row in rows if row[check][0] is None and row[check][1] is not None]
            known = [item for item in diffs if item[0] is not None]
            entry[check] = {
                "flat": min(flat_values) if flat_values else None,
                "view": min(view_values) if view_values else None,
                "raw": min(raw_values) if raw_values else None,
                "most": max(known) if known else None,
                "least": min(known) if known else None,
                "unchecked": unchecked, "spare": spare, "diffs": diffs}
        summary.append(entry)
    return summary


# one entry a family, check and corner: worst bit, its difference, bits over
def judge(summaries):
    misses = []
    for corner, summary in summaries.items():
        for entry in summary:
            for check in ("setup", "hold"):
                figures = entry[check]
                if figures["unchecked"]:
                    misses.append((math.inf, entry["family"], check, corner, figures["unchecked"][0],
                                   len(figures["unchecked"])))
                elif figures["most"] and figures["most"][0] > TOLERANCE_PS:
                    over = sum(1 for item in figures["diffs"] if item[0] is not None and item[0] > TOLERANCE_PS)
                    misses.append((figures["most"][0], entry["family"], check, corner, figures["most"][1], over))
    return sorted(misses, reverse=True)


def verdict(misses, checks):
    if not misses:
        return f"top_views: PASS, no port optimistic beyond {TOLERANCE_PS:.0f} ps"
    worst = misses[0]
    shown_diff = "no arc" if math.isinf(worst[0]) else f"{worst[0]:+.1f} ps"
    return (f"top_views: FAIL {len(misses)} of {checks} family checks optimistic beyond {TOLERANCE_PS:.0f} ps, "
            f"the worst {worst[4]} {worst[2]} at {worst[3]} ({shown_diff})")


def misses_table(misses):
    rows = [[family, check, corner, port, "no arc" if math.isinf(diff) else f"{diff:+.1f}", over]
            for diff, family, check, corner, port, over in misses]
    return table(["ports", "check", "corner", "worst bit", "view less flat", "bits over"], rows)


def comparison_table(summaries):
    header = ["ports", "dir", "bits", "corner", "setup flat", "view", "diff", "worst bit",
              "hold flat", "view", "diff", "worst bit"]
    rows = []
    for corner, summary in summaries.items():
        for entry in summary:
            row = [entry["family"], entry["direction"][:3], entry["bits"], corner]
            for check in ("setup", "hold"):
                figures = entry[check]
                most = figures["most"][0] if figures["most"] else None
                row += [show(figures["flat"]), show(figures["view"]),
                        show(difference(figures["flat"], figures["view"])),
                        "no arc" if figures["unchecked"] else show(most)]
            rows.append(row)
    return table(header, rows)


def arcs_report(pins, flat_ports):
    lines = []
    extra = sorted(set(pins) - set(flat_ports) - set(SUPPLIES))
    absent = sorted(set(flat_ports) - set(pins))
    if extra or absent:
        raise Failure(f"the view's pins and the flat ports differ: {len(extra)} only in the view "
                      f"({', '.join(extra[:5])}), {len(absent)} only flat ({', '.join(absent[:5])})")
    supplies = [name for name in SUPPLIES if name in pins]
    if supplies:
        directions = ", ".join(f"{name} {pins[name]['direction']}" for name in supplies)
        lines.append(f"supply pins written as signal pins in the view: {directions}")
    for name, direction in flat_ports.items():
        if pins[name]["direction"] != direction:
            raise Failure(f"{name} is an {direction} flat and an {pins[name]['direction']} in the view")
    no_arc = {}
    for name, pin in pins.items():
        if name in SUPPLIES or "clock_tree_path" in " ".join(pin["types"]):
            continue
        wanted = {"setup_rising", "hold_rising"} if pin["direction"] == "input" else {"rising_edge"}
        lacking = wanted - pin["types"]
        if lacking:
            no_arc.setdefault((family_of(name), " ".join(sorted(lacking))), []).append(name)
    for (family, lacking), names in sorted(no_arc.items()):
        lines.append(f"no {lacking} arc: {family} ({len(names)} bits)")
    return lines


def arguments(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=ROOT / "build/handoff/smm_top",
                        help="folder with the late and early views, smm_top_slow.lib, smm_top_slow_early.lib and so on")
    parser.add_argument("--flat", type=Path, default=ROOT / "build/flat",
                        help="folder with the flat netlists and parasitics that flat_timing.py wrote")
    parser.add_argument("--sdc", type=Path, default=ROOT / MODES["func"])
    parser.add_argument("--out", type=Path, default=ROOT / "build/top_views")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"sta sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_SECONDS, help="seconds for each sta session")
    parser.add_argument("--self-test", action="store_true",
                        help="shift one input's setup constraint in a copy of the slow view and expect a failure")
    args = parser.parse_args(argv)
    for name in ("handoff", "flat", "sdc", "out"):
        setattr(args, name, Path(os.path.abspath(getattr(args, name))))
    args.jobs = max(1, min(args.jobs, MAX_JOBS))
    return args


def analyse(args, kit, corners, models, out):
    netlists, parasitics, sources, sdc = inputs(args)
    declarations, flat_ports = netlist_ports(netlists[1])
    pins = {}
    arcs = {}
    for corner in corners:
        pins[corner] = view_pins(models[corner][0])
        arcs[corner] = arcs_report(pins[corner][1], flat_ports)
        early = view_pins(models[corner][1])[1]
        if early != pins[corner][1]:
            raise Failure(f"{corner}: the early view's pins or arc types differ from the late view's")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {}
        for corner in corners:
            jobs[("flat", corner)] = pool.submit(flat_session, corner, kit, netlists, parasitics, sdc, out,
                                                 args.timeout)
            jobs[("view", corner)] = pool.submit(view_session, corner, kit, models[corner], declarations, sdc,
                                                 out / f"view_{corner}", args.timeout)
    results = {}
    errors = []
    for (side, corner), job in jobs.items():
        if isinstance(job.exception(), Failure):
            errors.append(f"{side} at {corner}: {job.exception()}")
        else:
            results[(side, corner)] = job.result()
    if errors:
        raise Failure("\n".join(errors))
    return {"netlists": netlists, "sources": sources, "sdc": sdc, "pins": pins, "arcs": arcs, "results": results}


def report(corners, models, found):
    results = found["results"]
    lines = ["Liberty views of smm_top against flat timing, port by port, func mode", ""]
    for level in ("slice", "top"):
        lines.append(f"flat {level}: {shown(found['netlists'][0 if level == 'slice' else 1])}, "
                     f"parasitics {found['sources'][level]}")
    for corner in corners:
        lines.append(f"view at {corner}: late {shown(models[corner][0])}, early {shown(models[corner][1])}")
    lines.append(f"constraints {shown(found['sdc'])} on both sides, clocks propagated, one sta session each")
    lines.append("Times are in ps. A view is optimistic where its slack is larger than the flat slack.")
    lines.append(f"Tolerance {TOLERANCE_PS:.0f} ps: the views' setup and hold constraints are scalars found with the "
                 "SDC's BUFx2 at each port, which in the wrapper drives the view's pin capacitance without the port's "
                 "wire, worth up to 3 ps of the driver's and first cell's delay at each end, and the output arcs' load "
                 "interpolation adds under 1 ps.")
    lines.append("")

    # port budgets
    lines.append("The SDC counts each port budget from the register nearest the mean clock arrival. In the wrapper "
                 "that register is the model's own clock pin, so the view's slack is moved to the flat side's "
                 "port times (late shift for setup, early for hold) before the comparison.")
    rows = []
    for corner in corners:
        shifts = reference_shifts(results[("flat", corner)][0], results[("view", corner)][0])
        for clock, shift in shifts.items():
            rows.append([corner, clock, shift["pins"][0], shift["pins"][1], show(shift["setup"]),
                         show(shift["hold"])])
    lines.append(table(["corner", "clock", "flat reference", "view reference", "late shift", "early shift"], rows))
    lines.append("")

    # pins and arcs
    for corner in corners:
        lines += [f"view at {corner}: {line}" for line in found["arcs"][corner]]
        for side in ("flat", "view"):
            ports = results[(side, corner)][0]["ports"]
            constant = [name for name, port in ports.items() if port["constant"]]
            if constant:
                lines.append(f"{side} at {corner}: held by set_case_analysis, not compared: {', '.join(constant)}")
            slews = [port["slew"] for port in ports.values() if port["direction"] == "input" and port["slew"]]
            lines.append(f"{side} at {corner}: slew at the data inputs {min(slews):.1f} to {max(slews):.1f} ps")
    lines.append("")

    # comparison
    summaries = {}
    for corner in corners:
        bits = compare(results[("flat", corner)][0], results[("view", corner)][0], corner)
        summaries[corner] = families(bits)
    lines.append("worst slack of each port family; diff is view less flat of the family's worst, worst bit the "
                 "largest view less flat of any one bit")
    lines.append(comparison_table(summaries))
    lines.append("")
    misses = judge(summaries)
    if misses:
        lines.append(f"optimistic beyond {TOLERANCE_PS:.0f} ps")
        lines.append(misses_table(misses))
        lines.append("")
    for corner, summary in summaries.items():
        for check in ("setup", "hold"):
            spans = [entry[check] for entry in summary if entry[check]["least"]]
            least = min((figures["least"] for figures in spans), default=None)
            most = max((figures["most"] for figures in spans), default=None)
            if least and most:
                lines.append(f"{corner} {check}: view less flat from {least[0]:+.1f} ps ({least[1]}) "
                             f"to {most[0]:+.1f} ps ({most[1]})")
            for entry in summary:
                if entry[check]["spare"]:
                    lines.append(f"{corner} {check}: {entry['family']} has {len(entry[check]['spare'])} bits "
                                 "checked in the view and not in flat timing")
    lines.append("")

    # clock latency
    rows = []
    for corner in corners:
        flat = results[("flat", corner)][0]
        view = results[("view", corner)][0]
        text = found["pins"][corner][0]
        for clock in sorted(flat["clocks"]):
            paths = clock_tree_paths(text, clock)
            _, pin_early, pin_late = view["references"][clock]
            count, early, late = flat["latency"][(clock, "plain")]
            _, derated_early, derated_late = flat["latency"][(clock, "derated")]
            rows.append([corner, clock, count, show(paths["min"]), show(paths["max"]), show(pin_early),
                         show(pin_late), show(early), show(late), show(paths["min"] + pin_early - early),
                         show(paths["max"] + pin_late - late), show(derated_early), show(derated_late)])
    lines.append("clock latency, rise: the views' clock tree paths and the BUFx2 drive at the wrapper's clock pin, "
                 "against flat arrival at the register clock pins without and with the derates")
    lines.append(table(["corner", "clock", "registers", "view min", "view max", "pin early", "pin late",
                        "flat min", "flat max", "diff min", "diff max", "derated min", "derated max"], rows))
    lines.append("")

    # whole design and the SDC as read
    rows = []
    for corner in corners:
        worst = {}
        for direction in ("input", "output"):
            for check in ("setup", "hold"):
                values = [entry[check]["raw"] for entry in summaries[corner]
                          if entry["direction"] == direction and entry[check]["raw"] is not None]
                worst[(direction, check)] = min(values, default=None)
        flat = results[("flat", corner)][0]
        rows.append([corner, show(flat["whole"]["setup"]), show(flat["whole"]["hold"])]
                    + [show(worst[key]) for key in sorted(worst)]
                    + [f"{results[('flat', corner)][1]:.0f}", f"{results[('view', corner)][1]:.0f}"])
    lines.append("flat WNS of the whole design, the view's worst port slack with the SDC as read (no shift), "
                 "and the sessions' run times")
    lines.append(table(["corner", "flat setup", "flat hold", "view inputs hold", "inputs setup", "outputs hold",
                        "outputs setup", "flat s", "view s"], rows))
    lines.append("")
    checks = sum(2 for summary in summaries.values() for _ in summary)
    return lines, misses, checks


def main(argv):
    args = arguments(argv)
    kit = platform()
    args.out.mkdir(parents=True, exist_ok=True)
    if args.self_test:
        return self_test(args, kit)
    start = time.time()
    models = {corner: (args.handoff / f"smm_top_{corner}.lib", args.handoff / f"smm_top_{corner}_early.lib")
              for corner in args.corners}
    found = analyse(args, kit, args.corners, models, args.out)
    lines, misses, checks = report(args.corners, models, found)
    lines.append(f"ran {2 * len(args.corners)} sta sessions, at most {args.jobs} at once, "
                 f"in {time.time() - start:.0f} s")
    lines.append(verdict(misses, checks))
    text = "\n".join(lines) + "\n"
    (args.out / "top_views.txt").write_text(text)
    print(text, end="")
    return 1 if misses else 0


# one input's setup constraint made smaller, every value of both edges
def shift_setup(text, port, shift):
    head = re.search(rf'\bpin\("{re.escape(port)}"\)\s*\{{', text)
    following = re.compile(r'\b(pin|bus)\(').search(text, head.end())
    end = following.start() if following else len(text)
    body = text[head.end():end]
    arc = re.search(r"timing\(\)\s*\{[^{}]*timing_type\s*:\s*setup_rising;", body)
    if arc is None:
        raise Failure(f"{port} has no setup arc")
    close = body.index("timing()", arc.end()) if "timing()" in body[arc.end():] else len(body)
    section = body[arc.start():close]

    def moved(found):
        numbers = [f"{float(item) - shift:.5f}" for item in found.group(2).split(",")]
        return f'{found.group(1)}{",".join(numbers)}"'

    changed, count = re.subn(r'((?:rise|fall)_constraint\([^)]*\)\s*\{[^{}]*?values\(")([^"]+)"', moved, section)
    if count != 2:
        raise Failure(f"{port}: found {count} setup constraint tables, not 2")
    body = body[:arc.start()] + changed + body[close:]
    return text[:head.end()] + body + text[end:]


# The slow late view with one input's setup constraint 30 ps smaller is
# compared with flat timing, where that input alone must move by 30 ps, and
# with the view as written, which passes against itself and must fail on
# that input alone. The second case holds whether or not the views agree
# with flat.
def self_test(args, kit):
    folder = args.out / "self_test"
    start = time.time()
    good_model = (args.handoff / "smm_top_slow.lib", args.handoff / "smm_top_slow_early.lib")
    found = analyse(args, kit, ["slow"], {"slow": good_model}, folder)
    flat = found["results"][("flat", "slow")][0]
    good = found["results"][("view", "slow")][0]
    timed = [row for row in compare(flat, good, "slow")
             if row["direction"] == "input" and row["setup"][0] is not None and row["setup"][1] is not None]
    if not timed:
        raise Failure("no input with a setup check on both sides")
    chosen = min(timed, key=lambda row: row["setup"][0])
    port = chosen["port"]

    # shifted copy of the view
    bad_model = folder / "shifted" / "smm_top_slow.lib"
    bad_model.parent.mkdir(parents=True, exist_ok=True)
    bad_model.write_text(shift_setup(good_model[0].read_text(), port, SHIFT_PS))
    declarations = netlist_ports(found["netlists"][1])[0]
    bad, _ = view_session("slow", kit, (bad_model, good_model[1]), declarations, found["sdc"],
                          folder / "view_slow_shifted", args.timeout)

    lines = [f"input {port}, the least flat setup slack at slow ({show(chosen['setup'][0])} ps), "
             f"setup constraint {SHIFT_PS:.0f} ps smaller in {shown(bad_model)}", ""]
    missed = []
    for title, reference in (("flat timing", flat), ("the view as written", good)):
        before = {row["port"]: row for row in compare(reference, good, "slow")}
        after = compare(reference, bad, "slow")
        moved = {}
        for row in after:
            old = difference(*before[row["port"]]["setup"][:2])
            new = difference(*row["setup"][:2])
            if old is not None and new is not None:
                moved[row["port"]] = new - old
        others = [name for name, change in moved.items() if name != port and abs(change) > 0.05]
        good_summary = families(list(before.values()))
        checks = 2 * len(good_summary)
        good_line = verdict(judge({"slow": good_summary}), checks)
        bad_misses = judge({"slow": families(after)})
        bad_line = verdict(bad_misses, checks)
        lines += [f"against {title}:", f"  as written: {good_line}", f"  shifted:    {bad_line}",
                  f"  {port}: view less flat moved by {show(moved.get(port))} ps, {len(others)} other ports moved"]
        caught = bad_line.startswith("top_views: FAIL") and not others \
            and port in moved and abs(moved[port] - SHIFT_PS) < 0.5
        if reference is good:
            caught = caught and good_line.startswith("top_views: PASS") \
                and [miss[4] for miss in bad_misses] == [port]
        lines.append(f"  {'failed as expected' if caught else 'NOT caught'}")
        if not caught:
            missed.append(title)

    lines.append(f"self-test ran in {time.time() - start:.0f} s")
    if missed:
        lines.append(f"top_views self-test: FAIL, the shifted view was not caught against {' and '.join(missed)}")
    else:
        lines.append(f"top_views self-test: PASS, the shifted view failed on {port} alone")
    text = "\n".join(lines) + "\n"
    (args.out / "self_test.txt").write_text(text)
    print(text, end="")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as error:
        print(f"top_views: FAIL {error}")
        sys.exit(1)
