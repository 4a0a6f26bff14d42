#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTS = ROOT / "tests"
SLICES = [f"u_slice{k}" for k in range(8)]
MODES = {"func": "constraints/smm_top_func.sdc", "shift": "constraints/smm_top_shift.sdc"}
CORNERS = {"slow": "SS", "fast": "FF"}
# typical is not part of the flat run, but other checks time it flat
KIT_CORNERS = dict(CORNERS, typical="TT")
# the platform's files by group; the kit holds a later SIMPLE RVT FF file that the flow does not use
LIBRARY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("LVT", "RVT", "SLVT")
MEMORY = "fakeregfile_128x64"
SLICE_BUDGETS = "constraints/smm_slice_common.tcl"
SKEW_LIMIT_PS = 100.0
# closure margins of the specification ("Closure margins"): the flat run is
# held to the same floors as each level's ECO stage
MARGIN_PS = {"setup": 10.0, "hold": 5.0}
MAX_JOBS = 3
TIME_LIMIT_SECONDS = 3600

# lines that the extraction may print; any other line stops the run
EXTRACT_LINES = (
    r"\[INFO (RCX|ODB|ORD|EST)-\d+\] .*",
    r"\[WARNING ORD-2056\] The following 1 liberty cell\(s\) do not have LEF masters and will be marked as dont-use:",
    rf"  {MEMORY}",
    r"parasitics: .*",
)

# Fields of each record in figures.txt: N a number, D a number or "-", S a name.
RECORDS = {"mode": ("S",), "corner": ("S",), "unannotated": ("N",), "setup": ("NNN",),
           "hold": ("NNN",), "clock": ("SNNN",), "mean": ("SNNN",), "port": ("SSSNDDDD",), "worst_setup": ("SSNS",),
           "worst_hold": ("SSNS",), "arrival": ("SSN", "SSNNNNSS"),
           "outliers": ("SN", "SNS", "SNSS", "SNSSS"), "done": ("",),
           "scan_en": ("NNNNN", "NNNNNS", "NNNNNSS", "NNNNNSSS")}


class Failure(Exception):
    pass


def platform():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty and extraction rules can't be found")
    folder = Path(flow) / "platforms" / "asap7"
    if not folder.is_dir():
        raise Failure(f"no ASAP7 platform under {flow}")
    return folder


# The SRAM has only a typical view, which stands in at every corner under
# the SDC's own derate.
def liberty(kit, corner):
    files = []
    for threshold in THRESHOLDS:
        for group, date in LIBRARY_GROUPS.items():
            found = sorted((kit / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{threshold}_{KIT_CORNERS[corner]}_nldm_{date}.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {threshold} {corner} Liberty file, found {len(found)}")
            files.append(found[0])
    memory = kit / "lib" / "NLDM" / f"{MEMORY}.lib"
    if not memory.is_file():
        raise Failure(f"no Liberty view {memory}")
    return files + [memory]


def run(command, log, timeout, env=None):
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"{Path(command[0]).name} ran past {timeout} s, see {shown(log)}")
    if status != 0:
        tail = "\n    ".join(Path(log).read_text(errors="replace").splitlines()[-12:])
        raise Failure(f"{Path(command[0]).name} stopped with status {status}, last lines of {shown(log)}:\n    {tail}")


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def header_design(spef):
    with open(spef, errors="replace") as stream:
        for _, line in zip(range(40), stream):
            found = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if found:
                return found.group(1)
    return None


def check_netlist(path, module):
    if not path.is_file():
        raise Failure(f"no netlist {shown(path)}")
    if not re.search(rf"^module {module}\b", path.read_text(errors="replace"), re.MULTILINE):
        raise Failure(f"{shown(path)} holds no module {module}")


def check_spef(path, design, user):
    if not path.is_file():
        raise Failure(f"{user}: no SPEF file {shown(path)}")
    found = header_design(path)
    if found != design:
        raise Failure(f"{user}: {shown(path)} is the SPEF of {found or 'no design'}, not of {design}")


# netlist and parasitics of one level, written again when the database or the script is newer
def views(level, database, out, kit, timeout):
    netlist = out / f"{level}.v"
    spef = out / f"{level}.spef"
    source = out / f"{level}.parasitics"
    if not database.is_file():
        raise Failure(f"no {level} database {shown(database)}")
    newest = max(database.stat().st_mtime, (TESTS / "flat_extract.tcl").stat().st_mtime)
    fresh = all(path.is_file() and path.stat().st_mtime > newest for path in (netlist, spef, source)) \
        and source.read_text().strip().endswith(f"({shown(database)})")
    if not fresh:
        for path in (netlist, spef, source):
            path.unlink(missing_ok=True)
        env = dict(os.environ,
                   FLAT_LIBERTY=" ".join(str(path) for path in liberty(kit, "slow")),
                   FLAT_DATABASE=str(database), FLAT_NETLIST=str(netlist), FLAT_SPEF=str(spef),
                   FLAT_RCX_RULES=str(kit / "rcx_patterns.rules"), FLAT_SET_RC=str(kit / "setRC.tcl"))
        log = out / f"{level}_extract.log"
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
             str(TESTS / "flat_extract.tcl")], log, timeout, env)
        lines = log.read_text(errors="replace").splitlines()
        for number, line in enumerate(lines, 1):
            if line.strip() and not any(re.fullmatch(pattern, line) for pattern in EXTRACT_LINES):
                raise Failure(f"unexpected line {number} of {shown(log)}: {line}")
        result = [line.split(":", 1)[1].strip() for line in lines if line.startswith("parasitics:")]
        if len(result) != 1 or not spef.is_file() or not netlist.is_file():
            raise Failure(f"no netlist or SPEF written for {level}, see {shown(log)}")
        source.write_text(f"{result[0]} ({shown(database)})\n")
    return netlist, spef, source.read_text().strip()


def fits(kind, field):
    if kind == "S":
        return field != ""
    if kind == "D" and field == "-":
        return True
    try:
        float(field)
        return True
    except ValueError:
        return False


def parse(figures, kinds=RECORDS):
    records = []
    for number, line in enumerate(figures.read_text().splitlines(), 1):
        fields = line.split("\t") if line else [""]
        shapes = kinds.get(fields[0], ())
        if not any(len(shape) == len(fields) - 1 and all(map(fits, shape, fields[1:])) for shape in shapes):
            raise Failure(f"unparsed line {number} of {shown(figures)}: {line}")
        records.append(fields)
    return records


# after: Tcl lines that another check runs at the end of the session
# before: Tcl lines ahead of the script, such as the self-test's settings
def session(mode, corner, netlists, parasitics, kit, out, timeout, after=(), before=()):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    figures = folder / "figures.txt"
    figures.unlink(missing_ok=True)
    settings = folder / "settings.tcl"
    settings.write_text("\n".join([
        f"set mode {mode}",
        f"set corner {corner}",
        f"set sdc {{{ROOT / MODES[mode]}}}",
        f"set liberty [list {tcl_list(liberty(kit, corner))}]",
        f"set netlists [list {tcl_list(netlists)}]",
        f"set parasitics [list {tcl_list(item for pair in parasitics for item in pair)}]",
        f"set memory {MEMORY}",
        f"set skew_limit {SKEW_LIMIT_PS}",
        f"set out {{{folder}}}",
        *before,
        f"source {{{TESTS / 'flat_timing.tcl'}}}",
        f"source {{{TESTS / 'clock_skew.tcl'}}}",
        *after,
        "record done",
        "close $figures",
        ""]))
    start = time.time()
    log = folder / "sta.log"
    run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(settings)], log, timeout)

    # the session prints nothing when it runs through
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    if lines:
        raise Failure(f"{mode} at {corner} printed {len(lines)} unexpected lines in {shown(log)}, the first: {lines[0]}")
    records = parse(figures) if figures.is_file() else []
    if not records or records[-1] != ["done"]:
        raise Failure(f"{mode} at {corner} did not run to its end, see {shown(log)}")
    return records, time.time() - start


def number(text):
    return None if text == "-" else float(text)


def show(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def worst(values, pick=min):
    values = [value for value in values if value is not None]
    return pick(values) if values else None


# present budgets of the slice constraint set, by family and direction, with the SDC's group name
def slice_budgets():
    text = (ROOT / SLICE_BUDGETS).read_text()
    groups = {name: patterns.strip("{}").split()
              for name, patterns in re.findall(r"set (\w+) \[get_ports (\{[^}]*\}|\S+)\]", text)}
    budgets = {}
    for direction, side, delay, group in re.findall(r"set_(input|output)_delay \{\*\}\$\w+ -(max|min) (\S+) \$(\w+)", text):
        for pattern in groups.get(group, []):
            key = (pattern.split("_")[0], "in" if direction == "input" else "out")
            budgets.setdefault(key, {"group": group})[side] = float(delay)
    if not budgets:
        raise Failure(f"no port budgets found in {SLICE_BUDGETS}")
    return budgets


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def arguments(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-db", type=Path, default=ROOT / "build/slice/final.odb")
    parser.add_argument("--top-db", type=Path, default=ROOT / "build/top/final.odb")
    parser.add_argument("--slice-netlist", type=Path, help="with --slice-spef, in place of the database's")
    parser.add_argument("--slice-spef", type=Path)
    parser.add_argument("--top-netlist", type=Path, help="with --top-spef, in place of the database's")
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=SPEF",
                        help="another SPEF for one slice instance")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat")
    parser.add_argument("--modes", nargs="+", choices=list(MODES), default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS, help=f"sta sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=TIME_LIMIT_SECONDS, help="seconds for each tool run")
    parser.add_argument("--allow-estimate", action="store_true",
                        help="run on a database without routing, with parasitics estimated from placement")
    parser.add_argument("--report-only", action="store_true", help="print the figures without judging slack and skew")
    parser.add_argument("--self-test", action="store_true", help="run the bad-input cases and expect each to fail")
    parser.add_argument("--scan-en-delay", type=float, help="a bad input for the self-test: scan_en's -max input "
                        "delay in ps on the SDC's clk reference, in place of the SDC's")
    args = parser.parse_args(argv)
    for name in ("slice_db", "top_db", "slice_netlist", "slice_spef", "top_netlist", "top_spef", "out"):
        if getattr(args, name) is not None:
            setattr(args, name, Path(os.path.abspath(getattr(args, name))))
    args.jobs = max(1, min(args.jobs, MAX_JOBS))
    return args


def prepare(args, kit):
    levels = {"slice": (args.slice_db, args.slice_netlist, args.slice_spef),
              "top": (args.top_db, args.top_netlist, args.top_spef)}
    inputs = {}
    todo = {}
    for level, (database, netlist, spef) in levels.items():
        if netlist or spef:
            if netlist is None or spef is None:
                raise Failure(f"{level}: give both the netlist and the SPEF")
            inputs[level] = (netlist, spef, f"given ({shown(spef)})")
        else:
            todo[level] = database
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        jobs = {level: pool.submit(views, level, database, args.out, kit, args.timeout)
                for level, database in todo.items()}
        for level, job in jobs.items():
            inputs[level] = job.result()
    for level, module in (("slice", "smm_slice"), ("top", "smm_top")):
        check_netlist(inputs[level][0], module)
        check_spef(inputs[level][1], module, level)
        if inputs[level][2].startswith("estimated") and not args.allow_estimate:
            raise Failure(f"{level}: {inputs[level][2]}; flat timing needs extracted parasitics "
                          f"(--allow-estimate runs on estimates)")
    return inputs


def parasitics_of(args, inputs):
    pairs = [("", inputs["top"][1])]
    given = {}
    for item in args.instance_spef:
        instance, _, path = item.partition("=")
        if instance not in SLICES or not path:
            raise Failure(f"--instance-spef {item}: expected u_slice0 to u_slice7 and a file")
        given[instance] = Path(os.path.abspath(path))
    for instance in SLICES:
        spef = given.get(instance, inputs["slice"][1])
        check_spef(spef, "smm_slice", instance)
        pairs.append((instance, spef))
    return pairs


def main(argv):
    args = arguments(argv)
    kit = platform()
    if args.self_test:
        return self_test(args, kit)
    args.out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # netlists and parasitics
    inputs = prepare(args, kit)
    netlists = [inputs["slice"][0], inputs["top"][0]]
    parasitics = parasitics_of(args, inputs)
    estimated = [level for level in inputs if inputs[level][2].startswith("estimated")]

    # one sta session a mode and corner
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        before = [] if args.scan_en_delay is None else [f"set scan_en_delay {args.scan_en_delay}"]
        jobs = {key: pool.submit(session, *key, netlists, parasitics, kit, args.out, args.timeout, before=before)
                for key in runs}
        results = {}
        errors = []
        for key, job in jobs.items():
            try:
                results[key] = job.result()
            except Failure as error:
                errors.append(str(error))
    if errors:
        raise Failure("\n".join(errors))

    report = []
    report.append("Flat timing of smm_top with its eight smm_slice instances")
    report.append("")
    for level in ("slice", "top"):
        report.append(f"{level} netlist {shown(inputs[level][0])}, parasitics {inputs[level][2]}")
    for instance, spef in parasitics[1:]:
        if spef != inputs["slice"][1]:
            report.append(f"{instance} parasitics {shown(spef)}")
    if estimated:
        report.append(f"The {' and '.join(estimated)} parasitics are estimates, so no figure below is a sign-off figure.")
    report.append("ASAP7 has one extraction rule set, so both corners read the same SPEF.")
    report.append(f"{MEMORY} has a typical Liberty view only, read at every corner with the SDC's 10% derate, "
                  "so paths through the SRAMs are estimates.")
    report.append("Times are in ps.")
    report.append("")

    # whole design
    rows = []
    for (mode, corner), (records, seconds) in results.items():
        found = {record[0]: record[1:] for record in records}
        setup = [float(v) for v in found["setup"]]
        hold = [float(v) for v in found["hold"]]
        clocked = sum(int(record[3]) for record in records if record[0] == "arrival"
                      and record[2] not in ("sram", "aclk_partners"))
        rows.append([mode, corner, show(setup[0]), show(setup[1]), int(setup[2]),
                     show(hold[0]), show(hold[1]), int(hold[2]), clocked, f"{seconds:.0f}"])
    report.append(table(["mode", "corner", "setup WNS", "TNS", "count", "hold WNS", "TNS", "count",
                         "clocked registers", "run s"], rows))
    # scan_en, free in shift: every SE pin that it reaches must be timed
    enables = {}
    for (mode, corner), (records, _) in results.items():
        found = [record for record in records if record[0] == "scan_en"]
        if mode == "shift" and len(found) != 1:
            raise Failure(f"shift at {corner}: no scan_en record")
        for record in found:
            flops, gates, untimed = (int(v) for v in record[1:4])
            setup, hold = float(record[4]), float(record[5])
            if untimed:
                raise Failure(f"shift at {corner}: {untimed} SE pins behind scan_en untimed, the first "
                              f"{', '.join(record[6:])}")
            enables[(mode, corner)] = (setup, hold)
            report.append(f"{mode} at {corner}: scan_en timed to {flops} scan flop and {gates} clock gate SE pins, "
                          f"worst setup {show(setup)}, hold {show(hold)}")
    report.append("")

    # slack by slice port family
    ports = {}
    means = {}
    clocks = {}
    for key, (records, _) in results.items():
        for record in records:
            if record[0] == "port":
                instance, family, direction, loads = record[1:5]
                ports[key + (instance, family, direction)] = [number(v) for v in record[5:9]] + [int(loads)]
            elif record[0] == "mean":
                means[key + (record[1],)] = (float(record[2]), float(record[3]))
            elif record[0] == "clock":
                clocks[key] = [float(v) for v in record[2:5]]
    for mode, corner in runs:
        absent = [instance for instance in SLICES if (mode, corner, instance) not in means]
        if absent:
            raise Failure(f"{mode} at {corner} found no registers of {' '.join(absent)}")
    families = sorted({key[3:] for key in ports})
    instance_rows = {}
    for mode, corner in runs:
        for check, column in (("setup", 0), ("hold", 1)):
            rows = []
            for family, direction in families:
                values = [ports.get((mode, corner, instance, family, direction), [None] * 5)[column]
                          for instance in SLICES]
                rows.append([f"{family} {direction}"] + [show(value) for value in values])
            report.append(f"{check} slack through each slice's ports, {mode} at {corner}")
            report.append(table(["ports"] + SLICES, rows))
            report.append("")
        for instance in SLICES:
            found = [value for (m, c, i, *_), value in ports.items() if (m, c, i) == (mode, corner, instance)]
            instance_rows.setdefault(instance, []).extend(
                [show(worst([value[0] for value in found])), show(worst([value[1] for value in found]))])
    report.append("worst boundary slack of each instance, setup and hold")
    report.append(table(["instance"] + [f"{m} {c} {check}" for m, c in runs for check in ("setup", "hold")],
                        [[instance] + values for instance, values in instance_rows.items()]))
    report.append("")

    # Budgets from the flat figures, against the mean clock arrival at each
    # instance's registers: the late one for launch, the early one for capture.
    budgets = slice_budgets()
    if "func" in args.modes:
        header = ["ports", "SDC group", "SDC -max", "SDC -min"]
        for corner in args.corners:
            header += [f"setup {corner}", "instance", f"hold {corner}", "instance",
                       f"flat -max {corner}", "instance", f"flat -min {corner}", "instance"]
        rows = []
        for family, direction in families:
            current = budgets.get((family, direction), {})
            row = [f"{family} {direction}", current.get("group", "-"), show(current.get("max"), 0),
                   show(current.get("min"), 0)]
            for corner in args.corners:
                period, setup_margin, hold_margin = clocks[("func", corner)]
                slacks = []
                flat = []
                for instance in SLICES:
                    figures = ports.get(("func", corner, instance, family, direction))
                    mean = means.get(("func", corner, instance))
                    if figures is None or mean is None:
                        continue
                    early_mean, late_mean = mean
                    late, early = figures[2], figures[3]
                    if direction == "in":
                        maximum = None if late is None else late - late_mean
                        minimum = None if early is None else early - early_mean
                    else:
                        maximum = None if late is None else early_mean + period + setup_margin - late
                        minimum = None if early is None else late_mean + hold_margin - early
                    slacks.append((figures[0], figures[1], instance))
                    flat.append((maximum, minimum, instance))
                for values, column, pick in ((slacks, 0, min), (slacks, 1, min), (flat, 0, max), (flat, 1, min)):
                    values = [item for item in values if item[column] is not None]
                    chosen = pick(values, key=lambda item: item[column], default=None)
                    row += [show(chosen[column]), chosen[2]] if chosen else ["-", "-"]
            rows.append(row)
        report.append("slice port budgets in func: the SDC's, the worst boundary slack over the eight instances, "
                      "and the delay that the flat figures give")
        report.append("(input: arrival at the first cell inside the slice; output: required time at the first "
                      "cell outside; both from the mean clock arrival at the instance's registers)")
        report.append(table(header, rows))
        report.append("")
        (args.out / "budgets.tsv").write_text("\n".join("\t".join(str(cell) for cell in row)
                                                        for row in [header] + rows) + "\n")

    # worst paths through each port family
    rows = []
    for (mode, corner), (records, _) in results.items():
        for record in records:
            if record[0] in ("worst_setup", "worst_hold"):
                rows.append([mode, corner, record[0].split("_")[1], f"{record[1]} {record[2]}",
                             show(float(record[3])), record[4]])
    report.append("worst path through each port family, all eight instances (full paths in MODE_CORNER/paths.txt)")
    report.append(table(["mode", "corner", "check", "ports", "slack", "at pin"], rows))
    report.append("")

    # clock arrival and skew
    skews = []
    for (mode, corner), (records, _) in results.items():
        groups = {}
        rows = []
        for record in records:
            if record[0] == "arrival" and int(record[3]) > 0:
                clock, group, count = record[1], record[2], int(record[3])
                low, high, mean = (float(v) for v in record[4:7])
                groups[(clock, group)] = (low, high)
                rows.append([clock, group, count, show(low), show(high), show(mean), show(high - low),
                             record[7], record[8]])
        report.append(f"clock arrival at register clock pins, {mode} at {corner}")
        report.append(table(["clock", "group", "pins", "earliest", "latest", "mean", "spread",
                             "earliest pin", "latest pin"], rows))

        def spread(selected):
            spans = [span for key, span in groups.items() if selected(key)]
            if not spans:
                return None
            return max(high for _, high in spans) - min(low for low, _ in spans)

        figures = [("within clk, registers and SRAMs", spread(lambda key: key[0] == "clk" and key[1] != "aclk_partners")),
                   ("within aclk", spread(lambda key: key[0] == "aclk")),
                   ("aclk registers and their clk partners", spread(lambda key: key[0] == "aclk"
                                                                    or key == ("clk", "aclk_partners")))]
        for name, value in figures:
            if value is None:
                raise Failure(f"{mode} at {corner}: no clock arrivals for the skew {name}")
            report.append(f"skew {name}: {show(value)} ps, target {SKEW_LIMIT_PS:.0f}")
            skews.append((mode, corner, name, value))
        for record in records:
            if record[0] == "outliers" and int(record[2]):
                report.append(f"{record[1]}: {record[2]} register clock pins lie more than "
                              f"{SKEW_LIMIT_PS / 2:.0f} ps from the clock's mean, the farthest {', '.join(record[3:])}")
        report.append("")

    report.append(f"ran {len(runs)} sessions ({', '.join(f'{m} {c}' for m, c in runs)}) "
                  f"in {time.time() - start:.0f} s")
    text = "\n".join(report) + "\n"
    (args.out / "flat_timing.txt").write_text(text)
    print(text)

    # verdicts
    status = 0
    notes = []
    if len(runs) != len(MODES) * len(CORNERS):
        notes.append("only " + ", ".join(f"{m} {c}" for m, c in runs))
    if estimated:
        notes.append(f"{' and '.join(estimated)} parasitics estimated")
    note = f" ({'; '.join(notes)})" if notes else ""
    negative = []
    for (mode, corner), (records, _) in results.items():
        found = {record[0]: record[1:] for record in records}
        for check in ("setup", "hold"):
            if float(found[check][0]) < MARGIN_PS[check]:
                negative.append(f"{check} {float(found[check][0]):.1f} ps in {mode} at {corner}, "
                                f"under {MARGIN_PS[check]:+.0f} ps")
        for check, value in zip(("setup", "hold"), enables.get((mode, corner), ())):
            if value < MARGIN_PS[check]:
                negative.append(f"scan_en {check} {value:.1f} ps in {mode} at {corner}, "
                                f"under {MARGIN_PS[check]:+.0f} ps")
    over = [f"{name} {value:.1f} ps in {mode} at {corner}" for mode, corner, name, value in skews
            if value > SKEW_LIMIT_PS]
    for name, misses, what in (("flat_timing", negative, "slack under the closure margin"),
                               ("clock_skew", over, f"over {SKEW_LIMIT_PS:.0f} ps")):
        if misses and args.report_only:
            print(f"{name}: {what}, not judged with --report-only: {'; '.join(misses)}{note}")
        elif misses:
            print(f"{name}: FAIL {what}: {'; '.join(misses)}{note}")
            status = 1
        else:
            print(f"{name}: PASS{note}")
    return status


# Bad inputs, each of which must stop the run with its own message. They are
# made from the good views, so each case differs from a good run in one file.
def self_test(args, kit):
    folder = args.out / "self_test"
    folder.mkdir(parents=True, exist_ok=True)
    args.out.mkdir(parents=True, exist_ok=True)
    inputs = prepare(args, kit)
    slice_netlist, slice_spef = inputs["slice"][0], inputs["slice"][1]

    # one slice net left out of the SPEF
    text = slice_spef.read_text()
    short = None
    for section in re.finditer(r"\*D_NET (\S+) [^\n]*\n\*CONN\n(.*?)\*END\n\n?", text, re.DOTALL):
        connections = section.group(2).split("*CAP")[0].splitlines()
        drivers = [line for line in connections if line.startswith("*I ") and line.split()[2] == "O"]
        loads = [line for line in connections if line.startswith("*I ") and line.split()[2] == "I"]
        if len(drivers) == 1 and loads:
            short = (section.group(1), text[:section.start()] + text[section.end():])
            break
    if short is None:
        raise Failure(f"no slice net with one driver and a load in {shown(slice_spef)}")
    short_spef = folder / "slice_one_net_short.spef"
    short_spef.write_text(short[1])

    # one input pin of one slice cell left open
    text = slice_netlist.read_text()
    broken = re.search(r"^ (\w+_ASAP7_75t_\w+) (\S+) \(\.A\(([^)]*)\)", text, re.MULTILINE)
    if broken is None:
        raise Failure(f"no cell with an A pin in {shown(slice_netlist)}")
    broken_netlist = folder / "slice_one_pin_open.v"
    broken_netlist.write_text(text[:broken.start(3)] + text[broken.end(3):])

    # every resistance and capacitance of the slice four times over, for one
    # instance: a run that completes, with slack under the closure margins
    scaled_lines = []
    section = None
    for line in slice_spef.read_text().splitlines():
        words = line.split()
        if words and words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words and words[0].startswith("*"):
            section = None
        elif section and len(words) >= 3 and words[0].isdigit():
            line = " ".join(words[:-1] + [f"{4 * float(words[-1]):.6g}"])
        scaled_lines.append(line)
    slow_spef = folder / "slice_parasitics_times_4.spef"
    slow_spef.write_text("\n".join(scaled_lines) + "\n")

    good = {"--slice-netlist": shown(slice_netlist), "--slice-spef": shown(slice_spef),
            "--top-netlist": shown(inputs["top"][0]), "--top-spef": shown(inputs["top"][1])}
    cases = [
        ("SPEF missing for u_slice5", "missing_spef",
         {"--instance-spef": f"u_slice5={shown(folder / 'absent.spef')}"}, "u_slice5: no SPEF file"),
        ("SPEF of another design for u_slice5", "wrong_spef",
         {"--instance-spef": f"u_slice5={shown(inputs['top'][1])}"}, "is the SPEF of smm_top, not of smm_slice"),
        (f"u_slice5 SPEF without net {short[0]}", "short_spef",
         {"--instance-spef": f"u_slice5={shown(short_spef)}"}, "loaded drivers have no parasitics"),
        (f"slice netlist with pin A of {broken.group(2)} open", "open_pin",
         {"--slice-netlist": shown(broken_netlist)}, "not connected to net"),
        ("time-out of 20 s", "timeout", {"--timeout": "20"}, "ran past 20 s"),
        ("u_slice5 SPEF with every R and C four times over", "slow_spef",
         {"--instance-spef": f"u_slice5={shown(slow_spef)}"}, "slack under the closure margin"),
        ("scan_en arriving 9,990 ps after the SDC's clk reference in shift", "scan_en_late",
         {"--scan-en-delay": "9990", "--modes": "shift"}, "scan_en setup"),
    ]

    def attempt(case):
        title, name, bad, expected = case
        # a case's own options take the place of the defaults
        options = {**good, "--modes": "func", "--corners": "slow", "--jobs": "1",
                   "--out": shown(folder / name), **bad}
        command = ["tests/flat_timing.py"] + [word for pair in options.items() for word in pair]
        started = time.time()
        result = subprocess.run([sys.executable] + command, cwd=ROOT, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip().splitlines()
        return title, command, result.returncode, output, expected, time.time() - started

    lines = []
    failures = []
    with ThreadPoolExecutor(max_workers=min(2, args.jobs)) as pool:
        for title, command, status, output, expected, seconds in pool.map(attempt, cases):
            printed = [line for line in output if line.startswith("flat_timing:") or line.startswith("    ")]
            caught = status != 0 and any(expected in line for line in output)
            lines.append(f"case: {title}")
            lines.append(f"$ python3 {' '.join(command)}")
            lines += [f"  {line}" for line in printed[:8]]
            lines.append(f"  exit status {status} after {seconds:.0f} s, "
                         f"{'failed as expected' if caught else 'NOT caught'}")
            lines.append("")
            if not caught:
                failures.append(title)
    if failures:
        lines.append(f"flat_timing self-test: FAIL, not caught: {'; '.join(failures)}")
    else:
        lines.append(f"flat_timing self-test: PASS, all {len(cases)} bad inputs stopped the run")
    text = "\n".join(lines) + "\n"
    (args.out / "self_test.txt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as error:
        print(f"flat_timing: FAIL {error}")
        sys.exit(1)
