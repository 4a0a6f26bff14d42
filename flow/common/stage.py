#!/usr/bin/env python3
"""Run a flow stage unless its inputs, by content, match its last good run.

The key is written only after the command succeeds, so a failed or
interrupted stage runs again.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_key(args):
    digest = hashlib.sha256()
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stage {args.name}: input {path} is missing")
        digest.update(f"file {os.path.basename(path)} {file_digest(path)}\n".encode())
    for text in args.setting:
        digest.update(f"setting {text}\n".encode())
    for previous in args.after:
        key_file = os.path.join(args.build, previous + ".key")
        if not os.path.isfile(key_file):
            sys.exit(f"stage {args.name}: stage {previous} has not been run")
        with open(key_file) as handle:
            digest.update(f"after {previous} {handle.read().strip()}\n".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("--after", action="append", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("usage: stage.py NAME [options] -- COMMAND...")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    os.makedirs(os.path.join(args.build, "logs"), exist_ok=True)
    key = stage_key(args)
    key_file = os.path.join(args.build, args.name + ".key")
    outputs = [os.path.join(args.build, name) for name in args.outputs]
    if os.path.isfile(key_file) and all(os.path.isfile(path) for path in outputs):
        with open(key_file) as handle:
            if handle.read().strip() == key:
                print(f"stage {args.name}: inputs unchanged, kept")
                return 0

    # STAGE_DRY=1 only says which stages would run, and touches nothing
    if os.environ.get("STAGE_DRY") == "1":
        print(f"stage {args.name}: inputs changed, would run")
        return 0

    # a stale key must not survive a failed run
    if os.path.isfile(key_file):
        os.remove(key_file)

    log_path = os.path.join(args.build, "logs", args.name + ".log")
    print(f"stage {args.name}: running, log in {log_path}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            log.flush()
        status = process.wait()
    seconds = time.time() - start

    with open(os.path.join(args.build, "logs", "times.txt"), "a") as times:
        times.write(f"{args.name} {seconds:.0f} s exit {status}\n")
    if status != 0:
        with open(log_path) as log:
            tail = log.readlines()[-30:]
        sys.stdout.write("".join(tail))
        print(f"stage {args.name}: FAILED (exit {status}) after {seconds:.0f} s")
        return 1
    missing = [path for path in outputs if not os.path.isfile(path)]
    if missing:
        print(f"stage {args.name}: FAILED, no {' '.join(missing)}")
        return 1

    with open(key_file, "w") as handle:
        handle.write(key + "\n")
    print(f"stage {args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
