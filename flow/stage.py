#!/usr/bin/env python3
"""Run one flow stage unless its inputs hash to the same key as at its last good run."""

import argparse
import hashlib
import resource
import subprocess
import time
import sys
from pathlib import Path


def stage_key(command, inputs, keys):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for key in keys:
        digest.update(b"\0key\0" + key.encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        digest.update(b"\0file\0" + name.encode() + b"\0")
        digest.update(path.read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", default="build/flow")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--keys", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command given after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    stamp = folder / f"{args.name}.key"
    key = stage_key(command, args.inputs, args.keys)
    outputs_there = all(Path(name).is_file() for name in args.outputs)
    if outputs_there and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"stage {args.name}: inputs unchanged, kept {' '.join(args.outputs)}")
        return 0

    # A failed or interrupted run must not leave a key behind.
    stamp.unlink(missing_ok=True)
    log_path = folder / f"{args.name}.log"
    print(f"stage {args.name}: running, log in {log_path}")
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # Lines go out as they come, so that a long stage's progress can be followed.
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log.write(line)
            log.flush()
        status = process.wait()
    # Wall time and the largest resident set of any process that the stage ran, for the run records
    seconds = time.monotonic() - started
    peak_gb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 ** 2
    print(f"stage {args.name}: {seconds / 60:.1f} min, peak {peak_gb:.1f} GB, status {status}")
    with open(folder / "stages.tsv", "a") as times:
        times.write(f"{args.name}\t{seconds:.0f}\t{peak_gb:.2f}\t{status}\n")
    if status != 0:
        print(f"stage {args.name}: failed with status {status}", file=sys.stderr)
        return status
    missing = [name for name in args.outputs if not Path(name).is_file()]
    if missing:
        print(f"stage {args.name}: finished without {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.write_text(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
