import math
import os
import re
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import TESTS, TIME_LIMIT_SECONDS, Failure, liberty, platform, run, show, shown, table, tcl_list

# The views' setup and hold constraints are tables over the data pin's
# slew, read linearly between their points, and the wrapper drives every
# port with the SDC's BUFx2. That driver sees the view's pin capacitance
# without the port's wire, so its delay and slew, and with them the first
# cell's delay, differ by up to 3 ps at each end. Load
# interpolation on the output arcs (10 fF between the 5.76 and 11.52 fF
# points) adds well under 1 ps, so a view may read 5 ps better than the
# layout.
TOLERANCE_PS = 5.0
SHIFT_PS = 30.0

# write_timing_model writes the supply pins as plain input pins, which the
# netlist does not have
SUPPLIES = ("VDD", "VSS")

# timing types that the comparison knows; any other stops it
INPUT_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
OUTPUT_TYPES = ("rising_edge", "falling_edge")
CLOCK_TYPES = ("min_clock_tree_path", "max_clock_tree_path")

NUMBER = r"-?(?:[0-9.]+(?:e[-+]?[0-9]+)?|INF)"
LINES = {
    "side": r"side\t(flat|layout|view)",
    "clock": rf"clock\t(\w+)\t([01])\t({NUMBER})\t({NUMBER})",
    "reference": rf"reference\t(\w+)\t(\S+)" + rf"\t({NUMBER})" * 4,
    "port": rf"port\t(\S+)\t(input|output|clock)\t([01X])\t(\d+)" + rf"\t({NUMBER})" * 9,
    "whole": rf"whole\t({NUMBER})\t({NUMBER})",
    "latency": rf"latency\t(\w+)\t(derated|plain)\t(\d+)" + rf"\t({NUMBER})" * 4,
    "done": r"done",
}
EDGES = ("rise", "fall")


def value(text):
    number = float(text)
    return None if math.isinf(number) or abs(number) > 1e20 else number


def read_ports(path, side):
    if not path.is_file():
        raise Failure(f"no port figures {shown(path)}")
    figures = {"ports": {}, "clocks": {}, "edges": {}, "references": {}, "latency": {}, "whole": {}}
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
            figures["edges"][fields[0]] = {"rise": float(fields[2]), "fall": float(fields[3])}
        elif kind == "reference":
            times = [value(text) for text in fields[2:]]
            figures["references"][fields[0]] = (fields[1], {"rise": times[0:2], "fall": times[2:4]})
        elif kind == "port":
            times = [value(text) for text in fields[4:]]
            pathless = fields[1] != "clock" and fields[3] == "0"
            if fields[2] != "X" or pathless:
                times[0:4] = [None] * 4
            figures["ports"][fields[0]] = {
                "direction": fields[1], "constant": fields[2] != "X", "pathless": pathless,
                "slack": {"max": times[0:2], "min": times[2:4]},
                "arrival": {"max": times[4:6], "min": times[6:8]},
                "slew": times[8]}
        elif kind == "whole":
            figures["whole"] = {"setup": value(fields[0]), "hold": value(fields[1])}
        elif kind == "latency":
            times = [value(text) for text in fields[3:]]
            figures["latency"][(fields[0], fields[1])] = (int(fields[2]), {"rise": times[0:2], "fall": times[2:4]})
    if not lines or lines[-1] != "done":
        raise Failure(f"{shown(path)} stops before its end")
    unpropagated = [clock for clock, propagated in figures["clocks"].items() if not propagated]
    if unpropagated:
        raise Failure(f"{side}: clocks {' '.join(unpropagated)} are not propagated")
    return figures


def family_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# data and clock ports of a module in a netlist, bit by bit
def netlist_ports(netlist, module):
    text = netlist.read_text(errors="replace")
    header = re.search(rf"^module {module}\b.*?\);", text, re.DOTALL | re.MULTILINE)
    if header is None:
        raise Failure(f"no module {module} in {shown(netlist)}")
    body = text[header.end():text.index("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.MULTILINE)
    if not declarations:
        raise Failure(f"no port declarations in {module} of {shown(netlist)}")
    ports = {}
    for direction, high, low, name in declarations:
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return declarations, ports


# pins of the view's one cell with the timing types on each
def view_pins(path, cell):
    if not path.is_file():
        raise Failure(f"no view {shown(path)}")
    text = path.read_text(errors="replace")
    if not re.search(r'time_unit\s*:\s*"1ps"', text):
        raise Failure(f"{shown(path)} is not in ps")
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE)
    if cells != [cell]:
        raise Failure(f"{shown(path)} holds the cells {cells}, not {cell} alone")
    heads = list(re.finditer(r'\b(pin|bus)\("([^"]+)"\)\s*\{', text))
    pins = {}
    for head, following in zip(heads, heads[1:] + [None]):
        if head.group(1) != "pin":
            continue
        body = text[head.end():following.start() if following else len(text)]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[head.group(2)] = {
            "direction": direction.group(1) if direction else None,
            "types": re.findall(r"timing_type\s*:\s*(\w+)", body)}
    return text, pins


# min and max clock tree path of a clock pin, by clock edge
def clock_tree_paths(text, clock):
    head = re.search(rf'\bpin\("{clock}"\)\s*\{{', text)
    if head is None:
        raise Failure(f"the view has no pin {clock}")
    following = re.compile(r'\b(pin|bus)\(').search(text, head.end())
    body = text[head.end():following.start() if following else len(text)]
    paths = {}
    for kind in ("min", "max"):
        pattern = (rf'timing_type\s*:\s*{kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\("([-0-9.]+)"\);'
                   rf'\s*\}}\s*cell_fall\(scalar\)\s*\{{\s*values\("([-0-9.]+)"\)')
        found = re.search(pattern, body)
        if found is None:
            raise Failure(f"the view's pin {clock} has no {kind} clock tree path for both edges")
        paths[(kind, "rise")], paths[(kind, "fall")] = float(found.group(1)), float(found.group(2))
    return paths


def settings(folder, values, sources):
    lines = [f"set {name} {{{text}}}" if isinstance(text, (str, Path)) else f"set {name} [list {tcl_list(text)}]"
             for name, text in values.items()]
    lines += [f"source {{{path}}}" for path in sources]
    path = folder / "settings.tcl"
    path.write_text("\n".join(lines) + "\n")
    return path


# One sta session of one side, mode and corner. The side's own script reads
# the design before liberty_views.tcl writes the port figures.
def session(side, mode, corner, folder, values, sources, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("ports.txt", "figures.txt", "port_paths.txt"):
        (folder / stale).unlink(missing_ok=True)
    script = settings(folder, dict(values, side=side, mode=mode, corner=corner, out=folder),
                      list(sources) + [TESTS / "liberty_views.tcl"])
    log = folder / "sta.log"
    start = time.time()
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], log, timeout)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if lines:
        raise Failure(f"the {side} session, {mode} at {corner}, printed {len(lines)} lines in {shown(log)}, "
                      f"the first: {lines[0]}")
    return read_ports(folder / "ports.txt", side), time.time() - start


def wrapper(declarations, path, cell, instance):
    names = [name for _, _, _, name in declarations]
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {f'[{high}:{low}] ' if high else ''}{name};"
              for direction, high, low, name in declarations]
    lines.append(f"  {cell} {instance} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Slack of one port and check, the worst edge. The view's slack is moved to
# the layout side's port times first: the SDC counts every port budget from
# the register nearest the mean clock arrival, which is a register deep in
# the tree in the layout but the model's own clock pin in the wrapper.
def port_slack(name, layout, view, check):
    delay = "max" if check == "setup" else "min"
    sign = 1 if check == "setup" else -1
    layout_worst = view_worst = None
    shifts = []
    for edge in (0, 1):
        layout_slack = layout["slack"][delay][edge]
        view_slack = view["slack"][delay][edge]
        layout_arrival = layout["arrival"][delay][edge]
        view_arrival = view["arrival"][delay][edge]
        if layout_slack is not None:
            layout_worst = layout_slack if layout_worst is None else min(layout_worst, layout_slack)
        if view_slack is None:
            continue
        if layout_arrival is None or view_arrival is None:
            raise Failure(f"{name} has a {check} slack and no arrival")
        if layout["direction"] == "input":
            shift = layout_arrival - view_arrival
            moved = view_slack - sign * shift
        else:
            if layout_slack is None:
                raise Failure(f"{name} has a {check} path in the view and none in the layout")
            shift = (layout_arrival + sign * layout_slack) - (view_arrival + sign * view_slack)
            moved = view_slack + sign * shift
        shifts.append(shift)
        view_worst = moved if view_worst is None else min(view_worst, moved)
    return layout_worst, view_worst, shifts


def reference_shifts(layout, view):
    shifts = {}
    for clock in layout["references"]:
        if clock not in view["references"]:
            raise Failure(f"clock {clock} has a reference register in the layout but none in the view")
        layout_pin, layout_times = layout["references"][clock]
        view_pin, view_times = view["references"][clock]
        shifts[clock] = {"setup": layout_times["rise"][1] - view_times["rise"][1],
                         "hold": layout_times["rise"][0] - view_times["rise"][0], "pins": (layout_pin, view_pin)}
    return shifts


# Ports held by set_case_analysis on either side are left out: the func
# mode holds scan_en at 0.
def constants(layout, view):
    return sorted(name for name in layout["ports"]
                  if layout["ports"][name]["constant"] or view["ports"].get(name, {}).get("constant"))


def compare(layout, view, where):
    names = sorted(set(layout["ports"]) | set(view["ports"]))
    missing = [name for name in names if name not in layout["ports"] or name not in view["ports"]]
    if missing:
        raise Failure(f"{where}: {len(missing)} ports on one side only, the first: {', '.join(missing[:5])}")
    references = reference_shifts(layout, view)
    # ports without an input or output delay, the resets, have no reference
    known = {check: [0.0] + [shift[check] for shift in references.values()] for check in ("setup", "hold")}
    held = constants(layout, view)
    bits = []
    for name in names:
        layout_port, view_port = layout["ports"][name], view["ports"][name]
        if layout_port["direction"] != view_port["direction"]:
            raise Failure(f"{where}: {name} is an {layout_port['direction']} in the layout and an "
                          f"{view_port['direction']} in the view")
        if layout_port["direction"] == "clock" or name in held:
            continue
        row = {"port": name, "family": family_of(name), "direction": layout_port["direction"]}
        for check in ("setup", "hold"):
            layout_slack, view_slack, shifts = port_slack(name, layout_port, view_port, check)
            for shift in shifts:
                if not any(abs(shift - reference) < 0.05 for reference in known[check]):
                    raise Failure(f"{where}: {name} port times differ by {shift:.2f} ps between the sides, "
                                  f"not by a clock's reference shift for {check}")
            raw = view_port["slack"]["max" if check == "setup" else "min"]
            raw = [slack for slack in raw if slack is not None]
            row[check] = (layout_slack, view_slack, min(raw) if raw else None)
        bits.append(row)
    return bits


def difference(layout_slack, view_slack):
    if layout_slack is None or view_slack is None:
        return None
    return view_slack - layout_slack


# Worst slack of each family on both sides, and its most optimistic and
# most pessimistic bit. A bit with a layout path and none in the view counts
# as optimistic without bound, since nothing checks it at integration.
def families(bits):
    grouped = {}
    for row in bits:
        grouped.setdefault((row["family"], row["direction"]), []).append(row)
    summary = []
    for (family, direction), rows in sorted(grouped.items()):
        entry = {"family": family, "direction": direction, "bits": len(rows)}
        for check in ("setup", "hold"):
            layout_values = [row[check][0] for row in rows if row[check][0] is not None]
            view_values = [row[check][1] for row in rows if row[check][1] is not None]
            raw_values = [row[check][2] for row in rows if row[check][2] is not None]
            diffs = [(difference(row[check][0], row[check][1]), row["port"]) for row in rows]
            unchecked = [row["port"] for row in rows if row[check][0] is not None and row[check][1] is None]
            spare = [row["port"] for row in rows if row[check][0] is None and row[check][1] is not None]
            known = [item for item in diffs if item[0] is not None]
            entry[check] = {
                "layout": min(layout_values) if layout_values else None,
                "view": min(view_values) if view_values else None,
                "raw": min(raw_values) if raw_values else None,
                "most": max(known) if known else None,
                "least": min(known) if known else None,
                "unchecked": unchecked, "spare": spare, "diffs": diffs}
        summary.append(entry)
    return summary


# one entry a family, check, mode and corner: worst bit, its difference, bits over
def judge(summaries):
    misses = []
    for where, summary in summaries.items():
        for entry in summary:
            for check in ("setup", "hold"):
                figures = entry[check]
                if figures["unchecked"]:
                    misses.append((math.inf, entry["family"], check, where, figures["unchecked"][0],
                                   len(figures["unchecked"])))
                elif figures["most"] and figures["most"][0] > TOLERANCE_PS:
                    over = sum(1 for item in figures["diffs"] if item[0] is not None and item[0] > TOLERANCE_PS)
                    misses.append((figures["most"][0], entry["family"], check, where, figures["most"][1], over))
    return sorted(misses, reverse=True)


# the largest or smallest view less layout of any bit, from (figures, check, run)
def extreme(items, key, pick):
    found = [(figures[key][0], figures[key][1], check, where) for figures, check, where in items if figures[key]]
    return pick(found) if found else None


def every_check(summaries):
    return [(entry[check], check, where) for where, summary in summaries.items() for entry in summary
            for check in ("setup", "hold")]


def verdict(title, label, misses, summaries):
    checks = 2 * sum(len(summary) for summary in summaries.values())
    if misses:
        worst = misses[0]
        shown_diff = "no arc" if math.isinf(worst[0]) else f"{worst[0]:+.1f} ps"
        return (f"{title}: FAIL {len(misses)} of {checks} family checks optimistic beyond {TOLERANCE_PS:.0f} ps, "
                f"the worst {worst[4]} {worst[2]} at {worst[3]} ({shown_diff})")
    most = extreme(every_check(summaries), "most", max)
    if most is None:
        return f"{title}: FAIL no port was timed on both sides"
    return (f"{title}: PASS, no port optimistic beyond {TOLERANCE_PS:.0f} ps, the most {most[1]} {most[2]} at "
            f"{most[3]} ({most[0]:+.1f} ps view less {label})")


def misses_table(misses, label):
    rows = [[family, check, where, port, "no arc" if math.isinf(diff) else f"{diff:+.1f}", over]
            for diff, family, check, where, port, over in misses]
    return table(["ports", "check", "run", "worst bit", f"view less {label}", "bits over"], rows)


def comparison_table(summaries, label):
    header = ["ports", "dir", "bits", "run", f"setup {label}", "view", "diff", "most", "least",
              f"hold {label}", "view", "diff", "most", "least"]
    rows = []
    for where, summary in summaries.items():
        for entry in summary:
            row = [entry["family"], entry["direction"][:3], entry["bits"], where]
            for check in ("setup", "hold"):
                figures = entry[check]
                most = figures["most"][0] if figures["most"] else None
                least = figures["least"][0] if figures["least"] else None
                row += [show(figures["layout"]), show(figures["view"]),
                        show(difference(figures["layout"], figures["view"])),
                        "no arc" if figures["unchecked"] else show(most), show(least)]
            rows.append(row)
    return table(header, rows)


# the most optimistic and the most pessimistic bit of each family over all runs
def extremes_table(summaries, label):
    grouped = {}
    for where, summary in summaries.items():
        for entry in summary:
            grouped.setdefault((entry["family"], entry["direction"]), {})[where] = entry
    rows = []
    for (family, direction), entries in sorted(grouped.items()):
        for check in ("setup", "hold"):
            items = [(entry[check], check, where) for where, entry in entries.items()]
            most = extreme(items, "most", max)
            least = extreme(items, "least", min)
            if most is None:
                continue
            rows.append([family, direction[:3], check, f"{most[0]:+.1f}", most[1], most[3],
                         f"{least[0]:+.1f}", least[1], least[3]])
    return table(["ports", "dir", "check", "most optimistic", "bit", "run", "most pessimistic", "bit", "run"], rows)


def arcs_report(pins, ports, label):
    lines = []
    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    absent = sorted(set(ports) - set(pins))
    if extra or absent:
        raise Failure(f"the view's pins and the {label} ports differ: {len(extra)} only in the view "
                      f"({', '.join(extra[:5])}), {len(absent)} only in the {label} netlist ({', '.join(absent[:5])})")
    supplies = [name for name in SUPPLIES if name in pins]
    if supplies:
        directions = ", ".join(f"{name} {pins[name]['direction']}" for name in supplies)
        lines.append(f"supply pins written as signal pins in the view: {directions}")
    for name, direction in ports.items():
        if pins[name]["direction"] != direction:
            raise Failure(f"{name} is an {direction} in the {label} netlist and an {pins[name]['direction']} "
                          "in the view")

    # timing types and clock edges
    counts = {}
    for pin in pins.values():
        for kind in pin["types"]:
            counts[kind] = counts.get(kind, 0) + 1
    known = set(CLOCK_TYPES + OUTPUT_TYPES + sum(INPUT_TYPES.values(), ()))
    unknown = sorted(set(counts) - known)
    if unknown:
        raise Failure(f"the view has timing types {', '.join(unknown)}, which the comparison does not read")
    lines.append("timing types: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    edges = sorted({"falling" if "fall" in kind else "rising" for kind in counts if kind not in CLOCK_TYPES})
    lines.append(f"clock edges of the checks and output arcs: {' and '.join(edges)}")

    no_arc = {}
    for name, pin in pins.items():
        types = set(pin["types"])
        if name in SUPPLIES or types & set(CLOCK_TYPES):
            continue
        if pin["direction"] == "input":
            lacking = [check for check, kinds in INPUT_TYPES.items() if not types & set(kinds)]
        else:
            lacking = [] if types & set(OUTPUT_TYPES) else ["clock-to-output"]
        if lacking:
            no_arc.setdefault((family_of(name), " or ".join(lacking)), []).append(name)
    for (family, lacking), names in sorted(no_arc.items()):
        lines.append(f"no {lacking} arc: {family} ({len(names)} bits)")
    return lines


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


# The comparison of one block's views with the timing of its layout. The
# caller gives the layout side as a function of mode, corner and folder.
class Comparison:
    def __init__(self, title, name, cell, label, netlist, sdcs, models, layout_session, jobs, timeout):
        self.title = title
        self.name = name
        self.cell = cell
        self.instance = "u_" + cell.split("_")[-1]
        self.label = label
        self.sdcs = sdcs
        self.models = models
        self.layout_session = layout_session
        self.jobs = jobs
        self.timeout = timeout
        self.kit = platform()
        self.declarations, self.ports = netlist_ports(netlist, cell)

    # The late view is read for max and the early one for min, as
    # integration reads them.
    def view_session(self, mode, corner, model, folder):
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / "wrapper.v"
        wrapper(self.declarations, netlist, self.cell, self.instance)
        late, early = model
        values = {"sdc": self.sdcs[mode], "liberty": liberty(self.kit, corner), "late_model": late,
                  "early_model": early, "wrapper": netlist, "cell": self.cell, "wrapper_instance": self.instance}
        return session("view", mode, corner, folder, values, [], self.timeout)

    def analyse(self, runs, models, out):
        pins = {}
        arcs = {}
        for corner in dict.fromkeys(corner for _, corner in runs):
            pins[corner] = view_pins(models[corner][0], self.cell)
            arcs[corner] = arcs_report(pins[corner][1], self.ports, self.label)
            early = view_pins(models[corner][1], self.cell)[1]
            if early != pins[corner][1]:
                raise Failure(f"{corner}: the early view's pins or arc types differ from the late view's")
        with ThreadPoolExecutor(max_workers=self.jobs) as pool:
            jobs = {}
            for mode, corner in runs:
                jobs[(self.label, mode, corner)] = pool.submit(self.layout_session, mode, corner,
                                                               out / f"{self.label}_{mode}_{corner}")
                jobs[("view", mode, corner)] = pool.submit(self.view_session, mode, corner, models[corner],
                                                           out / f"view_{mode}_{corner}")
        results = {}
        errors = []
        for (side, mode, corner), job in jobs.items():
            if isinstance(job.exception(), Failure):
                errors.append(f"{side}, {mode} at {corner}: {job.exception()}")
            else:
                results[(side, mode, corner)] = job.result()
        if errors:
            raise Failure("\n".join(errors))
        return {"pins": pins, "arcs": arcs, "results": results}

    def sides(self, found, mode, corner):
        return (found["results"][(self.label, mode, corner)][0], found["results"][("view", mode, corner)][0])

    def report(self, runs, models, found, heading):
        label = self.label
        results = found["results"]
        lines = heading + [""]
        for corner in found["pins"]:
            lines.append(f"view at {corner}: late {shown(models[corner][0])}, early {shown(models[corner][1])}")
        for mode in dict.fromkeys(mode for mode, _ in runs):
            lines.append(f"{mode} mode: constraints {shown(self.sdcs[mode])} on both sides, clocks propagated")
        lines.append(f"One sta session for each side, mode and corner. Times are in ps. A view is optimistic "
                     f"where its slack is larger than the {label} slack.")
        lines.append(f"Tolerance {TOLERANCE_PS:.0f} ps: the views' setup and hold constraints are tables over "
                     "the data pin's slew, and the SDC's BUFx2 at each port in the wrapper drives the view's pin capacitance "
                     "without the port's wire, worth up to 3 ps of the driver's and first cell's delay at each "
                     "end, and the output arcs' load interpolation adds under 1 ps.")
        lines.append("")

        # port budgets
        lines.append("The SDC counts each port budget from the register nearest the mean clock arrival. In the "
                     "wrapper that register is the view's own clock pin, so the view's slack is moved by the "
                     f"difference of the two references' arrival (late for setup, early for hold) to the {label} "
                     "side's port times before the comparison. A port whose times differ by anything else stops "
                     "the check.")
        rows = []
        for mode, corner in runs:
            shifts = reference_shifts(*self.sides(found, mode, corner))
            for clock, shift in shifts.items():
                rows.append([mode, corner, clock, shift["pins"][0], shift["pins"][1], show(shift["setup"]),
                             show(shift["hold"])])
        lines.append(table(["mode", "corner", "clock", f"{label} reference", "view reference", "late shift",
                            "early shift"], rows))
        lines.append("")

        # pins and arcs
        for corner, arcs in found["arcs"].items():
            lines += [f"view at {corner}: {line}" for line in arcs]
        for mode, corner in runs:
            layout, view = self.sides(found, mode, corner)
            held = constants(layout, view)
            if held:
                lines.append(f"{mode} at {corner}: held by set_case_analysis, reported and not judged: "
                             f"{', '.join(held)}")
            for side, figures in ((label, layout), ("view", view)):
                pathless = {}
                for name, port in figures["ports"].items():
                    if port["pathless"] and name not in held:
                        pathless[family_of(name)] = pathless.get(family_of(name), 0) + 1
                if pathless:
                    lines.append(f"{side}, {mode} at {corner}: ports that start or end no path: "
                                 + ", ".join(f"{family} ({count} bits)" for family, count in sorted(pathless.items())))
            for side, figures in ((label, layout), ("view", view)):
                slews = [port["slew"] for port in figures["ports"].values()
                         if port["direction"] == "input" and port["slew"]]
                lines.append(f"{side}, {mode} at {corner}: slew at the data inputs {min(slews):.1f} to "
                             f"{max(slews):.1f} ps")
        lines.append("")

        # comparison
        summaries = {f"{mode} {corner}": families(compare(*self.sides(found, mode, corner), f"{mode} at {corner}"))
                     for mode, corner in runs}
        lines.append(f"worst slack of each port family; diff is view less {label} of the family's worst, most and "
                     f"least the largest and smallest view less {label} of any one bit")
        lines.append(comparison_table(summaries, label))
        lines.append("")
        misses = judge(summaries)
        if misses:
            lines.append(f"optimistic beyond {TOLERANCE_PS:.0f} ps")
            lines.append(misses_table(misses, label))
            lines.append("")
        lines.append(f"view less {label} over every run: the most optimistic bit of each family, which the "
                     f"{TOLERANCE_PS:.0f} ps bound judges, and the most pessimistic, which costs margin")
        lines.append(extremes_table(summaries, label))
        lines.append("")
        for where, summary in summaries.items():
            for check in ("setup", "hold"):
                items = [(entry[check], check, where) for entry in summary]
                least = extreme(items, "least", min)
                most = extreme(items, "most", max)
                if least and most:
                    lines.append(f"{where} {check}: view less {label} from {least[0]:+.1f} ps ({least[1]}) "
                                 f"to {most[0]:+.1f} ps ({most[1]})")
                for entry in summary:
                    if entry[check]["spare"]:
                        lines.append(f"{where} {check}: {entry['family']} has {len(entry[check]['spare'])} bits "
                                     f"checked in the view and not in the {label} timing")
        lines.append("")

        # clock latency
        rows = []
        for mode, corner in runs:
            layout, view = self.sides(found, mode, corner)
            text = found["pins"][corner][0]
            for clock in sorted(layout["clocks"]):
                paths = clock_tree_paths(text, clock)
                pin = view["references"][clock][1]
                count, plain = layout["latency"][(clock, "plain")]
                derated = layout["latency"][(clock, "derated")][1]
                for edge in EDGES:
                    start = layout["edges"][clock][edge]
                    early, late = (time - start for time in plain[edge])
                    pin_early, pin_late = (time - start for time in pin[edge])
                    rows.append([mode, corner, clock, edge, count, show(paths[("min", edge)]),
                                 show(paths[("max", edge)]), show(pin_early), show(pin_late), show(early),
                                 show(late), show(paths[("min", edge)] + pin_early - early),
                                 show(paths[("max", edge)] + pin_late - late), show(derated[edge][0] - start),
                                 show(derated[edge][1] - start)])
        lines.append(f"clock latency, each edge from its own clock edge: the views' clock tree paths and the BUFx2 drive at the "
                     f"wrapper's clock pin, against {label} arrival at the register clock pins without and with "
                     "the derates")
        lines.append(table(["mode", "corner", "clock", "edge", "registers", "view min", "view max", "pin early",
                            "pin late", f"{label} min", f"{label} max", "diff min", "diff max", "derated min",
                            "derated max"], rows))
        lines.append("")

        # whole design and the SDC as read
        rows = []
        for (mode, corner), (where, summary) in zip(runs, summaries.items()):
            worst = {}
            for direction in ("input", "output"):
                for check in ("setup", "hold"):
                    values = [entry[check]["raw"] for entry in summary
                              if entry["direction"] == direction and entry[check]["raw"] is not None]
                    worst[(direction, check)] = min(values, default=None)
            layout, seconds = results[(label, mode, corner)]
            rows.append([mode, corner, show(layout["whole"]["setup"]), show(layout["whole"]["hold"])]
                        + [show(worst[key]) for key in sorted(worst)]
                        + [f"{seconds:.0f}", f"{results[('view', mode, corner)][1]:.0f}"])
        lines.append(f"{label} WNS of the whole design, the view's worst port slack with the SDC as read (no "
                     "shift), and the sessions' run times")
        lines.append(table(["mode", "corner", f"{label} setup", f"{label} hold", "view inputs hold", "inputs setup",
                            "outputs hold", "outputs setup", f"{label} s", "view s"], rows))
        lines.append("")
        return lines, misses, summaries

    def check(self, modes, corners, out, heading):
        runs = [(mode, corner) for mode in modes for corner in corners]
        out.mkdir(parents=True, exist_ok=True)
        start = time.time()
        found = self.analyse(runs, self.models, out)
        lines, misses, summaries = self.report(runs, self.models, found, heading)
        lines.append(f"ran {2 * len(runs)} sta sessions, at most {self.jobs} at once, in {time.time() - start:.0f} s")
        lines.append(verdict(self.title, self.label, misses, summaries))
        text = "\n".join(lines) + "\n"
        (out / f"{self.name}.txt").write_text(text)
        print(text, end="")
        return 1 if misses else 0

    # The slow late view with one input's setup constraint 30 ps smaller is
    # compared with the layout, where that input alone must move by 30 ps,
    # and with the view as written, which passes against itself and must
    # fail on that input alone. The second case holds whether or not the
    # views agree with the layout.
    def self_test(self, out):
        folder = out / "self_test"
        mode, corner = "func", "slow"
        start = time.time()
        good_model = self.models[corner]
        found = self.analyse([(mode, corner)], {corner: good_model}, folder)
        layout, good = self.sides(found, mode, corner)
        where = f"{mode} {corner}"
        timed = [row for row in compare(layout, good, where)
                 if row["direction"] == "input" and row["setup"][0] is not None and row["setup"][1] is not None]
        if not timed:
            raise Failure("no input with a setup check on both sides")
        chosen = min(timed, key=lambda row: row["setup"][0])
        port = chosen["port"]

        # shifted copy of the view
        bad_model = folder / "shifted" / good_model[0].name
        bad_model.parent.mkdir(parents=True, exist_ok=True)
        bad_model.write_text(shift_setup(good_model[0].read_text(), port, SHIFT_PS))
        early = bad_model if good_model[1] == good_model[0] else good_model[1]
        bad, _ = self.view_session(mode, corner, (bad_model, early), folder / f"view_{mode}_{corner}_shifted")

        lines = [f"input {port}, the least {self.label} setup slack, {where} ({show(chosen['setup'][0])} ps), "
                 f"setup constraint {SHIFT_PS:.0f} ps smaller in {shown(bad_model)}", ""]
        missed = []
        for title, reference in ((f"{self.label} timing", layout), ("the view as written", good)):
            before = {row["port"]: row for row in compare(reference, good, where)}
            after = compare(reference, bad, where)
            moved = {}
            for row in after:
                old = difference(*before[row["port"]]["setup"][:2])
                new = difference(*row["setup"][:2])
                if old is not None and new is not None:
                    moved[row["port"]] = new - old
            others = [name for name, change in moved.items() if name != port and abs(change) > 0.05]
            good_summary = {where: families(list(before.values()))}
            bad_summary = {where: families(after)}
            good_line = verdict(self.title, self.label, judge(good_summary), good_summary)
            bad_misses = judge(bad_summary)
            bad_line = verdict(self.title, self.label, bad_misses, bad_summary)
            lines += [f"against {title}:", f"  as written: {good_line}", f"  shifted:    {bad_line}",
                      f"  {port}: view less {self.label} moved by {show(moved.get(port))} ps, "
                      f"{len(others)} other ports moved"]
            caught = bad_line.startswith(f"{self.title}: FAIL") and not others \
                and port in moved and abs(moved[port] - SHIFT_PS) < 0.5
            if reference is good:
                caught = caught and good_line.startswith(f"{self.title}: PASS") \
                    and [miss[4] for miss in bad_misses] == [port]
            lines.append(f"  {'failed as expected' if caught else 'NOT caught'}")
            if not caught:
                missed.append(title)

        lines.append(f"self-test ran in {time.time() - start:.0f} s")
        if missed:
            lines.append(f"{self.title} self-test: FAIL, the shifted view was not caught against "
                         f"{' and '.join(missed)}")
        else:
            lines.append(f"{self.title} self-test: PASS, the shifted view failed on {port} alone")
        text = "\n".join(lines) + "\n"
        (out / "self_test.txt").write_text(text)
        print(text, end="")
        return 1 if missed else 0


# the options of both checks after each one's own, with paths made absolute
def parse_arguments(parser, argv, paths, out, modes, corners, jobs, max_jobs):
    parser.add_argument("--out", type=Path, default=out)
    parser.add_argument("--modes", nargs="+", choices=modes, default=modes)
    parser.add_argument("--corners", nargs="+", choices=corners, default=corners)
    parser.add_argument("--jobs", type=int, default=jobs, help=f"sta sessions at once, at most {max_jobs}")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_SECONDS, help="seconds for each sta session")
    parser.add_argument("--self-test", action="store_true",
                        help="shift one input's setup constraint in a copy of the slow view and expect a failure")
    args = parser.parse_args(argv)
    for name in paths + ["out"]:
        setattr(args, name, Path(os.path.abspath(getattr(args, name))))
    args.jobs = max(1, min(args.jobs, max_jobs))
    return args


def run_script(main, title):
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as error:
        print(f"{title}: FAIL {error}")
        sys.exit(1)
