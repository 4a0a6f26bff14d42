#!/usr/bin/env python3
"""The closure run behind `make signoff`: every level built to GDS, the
sign-off command at both levels and every own check, in one command.

Steps run as soon as the steps they need have passed, a few side by side,
each with a fixed thread count. Every step's output goes to
build/closure/logs/STEP.log. At the end build/closure/ holds:
  summary.txt  each step's result, its time and its last pass or fail line,
               and each level's sign-off verdict
  stages.tsv   every flow stage of both levels: its time, the digest of
               each database or netlist it wrote and its main figures
A step that fails stops only the steps that need it; the run then fails.
With --keep FOLDER the two files are copied there (runs/ for a release run).
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
OUT = os.path.join(BUILD, "closure")

# name, command, the steps it needs, the threads it takes
STEPS = [
    ("four-state", ["python3", "tests/four_state/run.py"], [], 1),
    ("lanes", ["python3", "tests/lanes/run.py"], [], 1),
    ("slice-flow", ["make", "--no-print-directory", "-C", "flow/slice", "views", "gds"], [], 8),
    ("slice-signoff", ["signoff", "run", "signoff/smm_slice.toml", "-j", "4",
                       "--out", "build/signoff/smm_slice"], ["slice-flow"], 4),
    ("scan-shift-slice", ["python3", "tests/scan_shift.py", "build/slice", "--database", "build/slice/final.odb",
                          "--out", "build/checks/scan_shift_slice"], ["slice-flow"], 1),
    ("top-flow", ["make", "--no-print-directory", "-C", "flow/top", "gds"], ["slice-flow"], 10),
    # after the top's flow, which must not wait for it
    ("slice-views", ["python3", "tests/slice_views.py", "--jobs", "2"], ["slice-flow"], 2),
    ("top-signoff", ["signoff", "run", "signoff/smm_top.toml", "-j", "8",
                     "--out", "build/signoff/smm_top"], ["top-flow"], 8),
    ("scan-shift-top", ["python3", "tests/scan_shift.py", "build/top", "--database", "build/top/final.odb",
                        "--slice-database", "build/slice/final.odb", "--out", "build/checks/scan_shift_top"],
     ["top-flow"], 1),
    ("scan-inputs", ["python3", "tests/scan_inputs.py"], ["top-flow"], 1),
    ("flat-timing", ["python3", "tests/flat_timing.py", "--jobs", "2"], ["top-flow"], 2),
    ("design-figures", ["python3", "tests/design_figures.py"], ["top-flow"], 1),
    # hold at the slice pins as the top's flow reads it, within the allowance it pads by
    ("boundary-allowance", ["python3", "tests/boundary_views.py", "--judge", "allowance", "--jobs", "2"],
     ["flat-timing"], 2),
]

# the verdict line of each check, the last line that names a result
RESULT_WORDS = ("PASS", "FAIL")


def last_result(log_path):
    found = ""
    with open(log_path, errors="replace") as log:
        for line in log:
            if any(word in line for word in RESULT_WORDS):
                found = line.strip()
    return found


def stage_rows():
    """One row per flow stage of both levels, from the stage records."""
    rows = []
    for level in ("slice", "top"):
        folder = os.path.join(BUILD, level, "records")
        if not os.path.isdir(folder):
            rows.append(f"{level}\t-\tno stage records\t\t")
            continue
        records = []
        for name in os.listdir(folder):
            if name.endswith(".json"):
                with open(os.path.join(folder, name)) as handle:
                    records.append(json.load(handle))
        # in the order that the stages ran, by the time each record was written
        records.sort(key=lambda record: (record.get("finished", 0), record["stage"]))
        for record in records:
            digests = " ".join(f"{name}={digest[:16]}" for name, digest in sorted(record["outputs"].items())
                               if name.endswith((".odb", ".v", ".gds", ".lef", ".lib", ".spef")))
            figures = " ".join(f"{name}={value}" for name, value in sorted(record["figures"].items()))
            rows.append(f"{level}\t{record['stage']}\t{record['seconds']}\t{figures}\t{digests}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cores", type=int, default=15, help="threads that may run at once")
    parser.add_argument("--keep", help="folder to copy summary.txt and stages.tsv into")
    args = parser.parse_args()

    shutil.rmtree(OUT, ignore_errors=True)
    os.makedirs(os.path.join(OUT, "logs"))
    env = dict(os.environ, LC_ALL="C", PYTHONHASHSEED="0")
    start = time.time()
    state = {name: "waiting" for name, *_ in STEPS}
    running = {}
    results = {}
    while True:
        # start what is ready, within the thread budget
        busy = sum(threads for name, (_, _, threads) in running.items())
        for name, command, needs, threads in STEPS:
            if state[name] != "waiting":
                continue
            if any(state[need] in ("failed", "skipped") for need in needs):
                state[name] = "skipped"
                results[name] = ("SKIPPED", 0, "a step it needs failed")
                continue
            if all(state[need] == "passed" for need in needs) and (busy + threads <= args.cores or not running):
                log = open(os.path.join(OUT, "logs", name + ".log"), "w")
                print(f"{time.strftime('%H:%M:%S')} start {name}: {' '.join(command)}", flush=True)
                process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
                running[name] = (process, time.time(), threads)
                state[name] = "running"
                busy += threads
        if not running:
            break
        time.sleep(5)
        for name, (process, began, _) in list(running.items()):
            status = process.poll()
            if status is None:
                continue
            del running[name]
            seconds = time.time() - began
            state[name] = "passed" if status == 0 else "failed"
            line = last_result(os.path.join(OUT, "logs", name + ".log"))
            results[name] = ("PASS" if status == 0 else f"FAIL (exit {status})", seconds, line)
            print(f"{time.strftime('%H:%M:%S')} {state[name]} {name} in {seconds:.0f} s: {line}", flush=True)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    lines = [f"closure run of commit {commit or 'unknown'}{' with uncommitted changes' if dirty else ''}",
             f"wall time {time.time() - start:.0f} s",
             ""]
    for name, *_ in STEPS:
        verdict, seconds, line = results.get(name, ("NOT RUN", 0, ""))
        lines.append(f"{name:18} {verdict:16} {seconds:7.0f} s  {line}")
    failed = [name for name, *_ in STEPS if state[name] != "passed"]
    lines.append("")
    lines.append(f"closure: {'PASS' if not failed else 'FAIL: ' + ', '.join(failed)}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(OUT, "summary.txt"), "w") as handle:
        handle.write(summary)
    with open(os.path.join(OUT, "stages.tsv"), "w") as handle:
        handle.write("level\tstage\tseconds\tfigures\tdigests\n")
        handle.write("\n".join(stage_rows()) + "\n")
    if args.keep:
        os.makedirs(args.keep, exist_ok=True)
        for name in ("summary.txt", "stages.tsv"):
            shutil.copy(os.path.join(OUT, name), os.path.join(args.keep, name))
    sys.stdout.write(summary)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
