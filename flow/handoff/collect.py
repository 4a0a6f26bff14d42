#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "common"))
from stage import output_digest  # noqa: E402  the digest that stage records hold
BUILD = ROOT / "build"
OUT = BUILD / "handoff"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SLICES = [f"u_slice{k}" for k in range(8)]
FLAT_SESSIONS = [f"{mode} {corner}" for mode in MODES for corner in ("slow", "fast")]
HIGHEST_METAL = {"smm_slice": 6, "smm_top": 9}


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# The stage's key must be there, or the stage did not run to its end. Its
# record, where the flow wrote one, must list the file with the same digest.
def stage_run(level, stage, source):
    folder = BUILD / level
    key_file = folder / f"{stage}.key"
    if not key_file.is_file():
        raise Failure(f"{shown(source)}: stage {stage} of {level} has no key, so it has not run to its end")
    key = key_file.read_text().strip()
    record_file = folder / "records" / f"{stage}.json"
    if record_file.is_file():
        record = json.loads(record_file.read_text())
        name = str(source.relative_to(folder))
        if record.get("key") != key:
            raise Failure(f"{shown(record_file)} is of another run than {shown(key_file)}")
        # a record digests a SPEF or GDS without its time stamps
        if record["outputs"].get(name) != output_digest(str(source)):
            raise Failure(f"{shown(source)} differs from the file that {shown(record_file)} lists")
        return f"{level} stage {stage}, key {key[:16]}, record {shown(record_file)}"
    log = folder / "logs" / f"{stage}.log"
    if not log.is_file():
        raise Failure(f"{shown(source)}: stage {stage} of {level} has neither a record nor a log")
    return f"{level} stage {stage}, key {key[:16]}, log {shown(log)}"


# name in the hand-off, file in the build, level and stage that wrote it
def build_views():
    views = [("smm_slice/smm_slice.gds", "slice/final.gds", "slice", "gds"),
             ("smm_slice/smm_slice.lef", "slice/views/smm_slice.lef", "slice", "views"),
             ("smm_slice/smm_slice.v", "slice/views/smm_slice.v", "slice", "views"),
             ("smm_top/smm_top.gds", "top/final.gds", "top", "8_gds"),
             ("smm_top/smm_top.v", "top/final.v", "top", "7_final")]
    for corner in CORNERS:
        for view in (corner, f"{corner}_early"):
            views.append((f"smm_slice/smm_slice_{view}.lib", f"slice/views/smm_slice_{view}.lib", "slice", "views"))
        views.append((f"smm_slice/smm_slice_{corner}.spef", f"slice/views/smm_slice_{corner}.spef", "slice", "views"))
        # the slice registers' clock latency, which the top's clock tree is balanced to
        views.append((f"smm_slice/smm_slice_{corner}_latency.tsv", f"slice/views/smm_slice_{corner}_latency.tsv",
                      "slice", "views"))
        # ASAP7 has one extraction rule set, so every corner gets the final stage's one SPEF
        views.append((f"smm_top/smm_top_{corner}.spef", "top/final.spef", "top", "7_final"))
    return views


def constraint_files():
    files = []
    for level in ("smm_slice", "smm_top"):
        for name in [f"{level}_{mode}.sdc" for mode in MODES] + [f"{level}_common.tcl"]:
            files.append((f"{level}/constraints/{name}", ROOT / "constraints" / name))
    return files


def flat_files(report):
    files = [("flat/flat_timing.txt", report), ("flat/budgets.tsv", report.parent / "budgets.tsv")]
    for session in FLAT_SESSIONS:
        folder = session.replace(" ", "_")
        files.append((f"flat/{folder}/paths.txt", report.parent / folder / "paths.txt"))
    return files


def place(name, source):
    if not source.is_file() or source.stat().st_size == 0:
        raise Failure(f"{shown(source)} is missing or empty, needed for {name}")
    target = OUT / name
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy2(source, target)


# The flat report must be of both routed databases, newer than either, and
# hold every session and each instance's worst boundary slack.
def check_flat(report):
    text = report.read_text(errors="replace")
    for level in ("slice", "top"):
        database = BUILD / level / "final.odb"
        if not re.search(rf"^{level} netlist .*extracted from \d+ routed nets \(build/{level}/final\.odb\)$", text, re.M):
            raise Failure(f"{shown(report)} is not of the extracted build/{level}/final.odb")
        if report.stat().st_mtime < database.stat().st_mtime:
            raise Failure(f"{shown(report)} is older than {shown(database)}")
    ran = re.search(r"^ran \d+ sessions \((.*)\) in \d+ s$", text, re.M)
    missing = set(FLAT_SESSIONS) - set(ran.group(1).split(", ") if ran else [])
    if missing:
        raise Failure(f"{shown(report)} has no {', '.join(sorted(missing))} session")
    table = re.search(r"^worst boundary slack of each instance, setup and hold\n(.*?)\n\n", text, re.M | re.S)
    if table is None:
        raise Failure(f"{shown(report)} has no table of each instance's worst boundary slack")
    header, _, *rows = table.group(1).splitlines()
    columns = [f"{session} {check}" for session in FLAT_SESSIONS for check in ("setup", "hold")]
    if any(column not in header for column in columns):
        raise Failure(f"{shown(report)}: the boundary slack table lacks a session")
    found = {row.split()[0]: row.split()[1:] for row in rows}
    for instance in SLICES:
        values = found.get(instance, [])
        if len(values) != len(columns) or not all(re.fullmatch(r"-?\d+\.\d", value) for value in values):
            raise Failure(f"{shown(report)}: no complete boundary slack row for {instance}")


# content that each kind of view must hold
def check_view(path):
    cell = path.parent.name
    if path.suffix == ".gds":
        with open(path, "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                raise Failure(f"{shown(path)} does not start with a GDSII header")
        return
    text = path.read_text(errors="replace")
    if path.suffix == ".lef":
        layers = {int(number) for number in re.findall(r"LAYER M(\d+) ;", text)}
        if f"MACRO {cell}\n" not in text or "\n  PIN " not in text or "\n  OBS" not in text:
            raise Failure(f"{shown(path)} lacks the macro {cell}, its pins or its obstructions")
        if not layers or max(layers) > HIGHEST_METAL[cell]:
            raise Failure(f"{shown(path)} uses metal up to M{max(layers, default=0)}, "
                          f"{cell} is allowed up to M{HIGHEST_METAL[cell]}")
    patterns = {".lib": rf'^\s*cell \("?{cell}"?\)', ".spef": rf'^\*DESIGN "{cell}"', ".v": rf"^module {cell}\b",
                ".tsv": r"^clk\t\d+\t[0-9.]+\t[0-9.]+\t[0-9.]+$"}
    if path.suffix in patterns and not re.search(patterns[path.suffix], text, re.M):
        raise Failure(f"{shown(path)} holds no {cell}")


# With several corners loaded in one session the fast model gets the slow
# delays, so each model's clock insertion delays must fall from slow to
# typical to fast.
def check_corners(cell):
    delays = []
    for corner in CORNERS:
        text = (OUT / cell / f"{cell}_{corner}.lib").read_text(errors="replace")
        found = re.findall(r'timing_type : max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)', text)
        if not found:
            raise Failure(f"{cell}_{corner}.lib has no clock insertion delay")
        delays.append([float(value) for value in found])
    for slower, faster, names in ((delays[0], delays[1], "slow and typical"), (delays[1], delays[2], "typical and fast")):
        if len(slower) != len(faster) or any(late <= early for late, early in zip(slower, faster)):
            raise Failure(f"{cell}: the {names} models do not differ in clock insertion delay as the corners do")


def git(*command):
    result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(command)} failed: {result.stderr.strip()}")
    return result.stdout


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat-report", type=Path, required=True)
    args = parser.parse_args(argv)
    report = args.flat_report.resolve()
    (OUT / "manifest.tsv").unlink(missing_ok=True)
    runs = {}

    # flat timing
    if not report.is_file():
        raise Failure(f"no flat timing report {shown(report)}")
    check_flat(report)
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(report.stat().st_mtime))
    for name, source in flat_files(report):
        place(name, source)
        runs[name] = f"tests/flat_timing.py, report written {written} UTC"

    # views of the flows
    for name, source, level, stage in build_views():
        place(name, BUILD / source)
        runs[name] = stage_run(level, stage, BUILD / source)
    for name, source in constraint_files():
        place(name, source)
        runs[name] = "repository"

    # the top's models and abstract, written by this hand-off's own sessions
    for corner in CORNERS:
        for view in (f"smm_top_{corner}.lib", f"smm_top_{corner}_early.lib"):
            runs[f"smm_top/{view}"] = f"flow/handoff/top_views.tcl, log {shown(OUT / 'work' / f'smm_top_{corner}.log')}"
    runs["smm_top/smm_top.lef"] = runs["smm_top/smm_top_slow.lib"]

    # every view there and not empty
    for name in runs:
        path = OUT / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"{shown(path)} is missing or empty")
        if path.parent.name in HIGHEST_METAL:
            check_view(path)
    for cell in HIGHEST_METAL:
        check_corners(cell)

    # manifest
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"dirty, {len(changes)} paths changed or untracked"
    files = sorted(path for path in OUT.rglob("*") if path.is_file() and path.name != "manifest.tsv")
    total = sum(path.stat().st_size for path in files)
    lines = [f"# commit {commit}, tree {tree}",
             f"# {len(files)} files, {total} bytes",
             "file\tbytes\tsha256\trun"]
    for path in files:
        name = str(path.relative_to(OUT))
        lines.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{runs.get(name, 'this hand-off')}")
    (OUT / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files, {total / 1e6:.1f} MB in {shown(OUT)}, commit {commit[:12]}, tree {tree}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as error:
        print(f"handoff: FAIL {error}")
        sys.exit(1)
