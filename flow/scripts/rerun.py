#!/usr/bin/env python3
"""Stage runner that skips a stage whose inputs have not changed."""

import argparse
import os
import hashlib
import pathlib
import subprocess
import sys
import time


def portable(name):
    """A path relative to the checkout where it lies inside it."""
    root = pathlib.Path(os.environ.get("PROJECT_ROOT", os.getcwd())).resolve()
    path = pathlib.Path(name)
    absolute = path if path.is_absolute() else pathlib.Path.cwd() / path
    try:
        return str(pathlib.Path(os.path.normpath(absolute)).relative_to(root))
    except ValueError:
        return name


def digest(inputs, extra):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"rerun: input {name} is missing")
        # the name counts from the checkout, so that a checkout laid
        # elsewhere keeps its stages
        hasher.update(portable(name).encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for text in extra:
        hasher.update(b"\0" + text.encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--setting", action="append", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    # expand input lists given as one string
    inputs = [name for group in args.input for name in group.split()]
    key = digest(inputs, args.setting)
    stamp = pathlib.Path(args.stamp)
    outputs_present = all(pathlib.Path(name).is_file() for name in args.output)
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == key:
        print(f"{args.stage}: inputs unchanged, kept")
        return 0

    # RERUN_DRY=1 names the stage that would run, and runs nothing
    if os.environ.get("RERUN_DRY") == "1":
        reason = "outputs missing" if not outputs_present else "inputs changed"
        print(f"{args.stage}: {reason}, would run")
        return 0

    # run the stage and record its inputs only on success
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    print(f"{args.stage}: inputs changed, running", flush=True)
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"{args.stage}: FAILED with exit code {result.returncode} after {elapsed:.0f} s")
        return result.returncode
    missing = [name for name in args.output if not pathlib.Path(name).is_file()]
    if missing:
        print(f"{args.stage}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    print(f"{args.stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
