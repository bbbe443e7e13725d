#!/usr/bin/env python3
"""Input check and manifest of the hand-off (make handoff).

    handoff.py check --input PATH=HINT ... --spef LEVEL=FOLDER ... \
        --signoff LEVEL=FOLDER ... --database LEVEL=ODB ... --sdc LEVEL=SDC ... \
        --views FOLDER --link-gds GDS
    handoff.py manifest --dir FOLDER --expect FILE ... --out MANIFEST

check stops on the first kind of problem it finds with a line for every
missing or stale input. manifest lists every file of the folder with its size
and SHA-256, and fails if an expected file is missing or empty or if the
folder holds a file that is not expected.
"""

import argparse
import hashlib
import json
import os
import pathlib
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")


def say(text):
    print(f"handoff: {text}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values):
    found = []
    for value in values or []:
        key, sep, rest = value.partition("=")
        if not sep:
            raise SystemExit(f"handoff: expected KEY=VALUE, got {value}")
        found.append((key, rest))
    return found


def check(args):
    problems = []
    for path, hint in pairs(args.input):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing input {path} ({hint})")

    # SPEF at every corner from sign-off's extraction, never skipped
    for level, folder in pairs(args.spef):
        for corner in CORNERS:
            path = os.path.join(folder, f"{corner}.spef")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                problems.append(f"missing SPEF {path}: sign-off writes {level}'s SPEF at SS, TT and FF to "
                                f"<out>/parasitics during its whole run (make {level.split('_')[1]}-signoff); "
                                f"the hand-off needs all three and does not skip one")
                continue
            with open(path, errors="replace") as handle:
                head = [next(handle, "") for _ in range(12)]
            design = [line.split(None, 1)[1].strip().strip('"') for line in head if line.startswith("*DESIGN ")]
            if design != [level]:
                problems.append(f"SPEF {path} is of design {design[0] if design else '(none)'}, not {level}")
    if problems:
        for problem in problems:
            say(f"ERROR {problem}")
        sys.exit(1)

    # The SPEF and the partition's views must be those sign-off ran on.
    databases = dict(pairs(args.database))
    for level, folder in pairs(args.signoff):
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report):
            problems.append(f"missing {report}: without sign-off's report the SPEF can't be matched to a database")
            continue
        inputs = json.load(open(report)).get("inputs", {})
        # the level's database by its own path, since a changed top's
        # sign-off also records the start it was compared with
        checks = [(databases[level], None, databases[level])]
        if level == "lrx_top":
            checks += [(os.path.join(args.views, name), "/lrx_link/", name)
                       for name in ("lrx_link.lef", "lrx_link_slow.lib", "lrx_link_typical.lib", "lrx_link_fast.lib")]
            checks.append((args.link_gds, "/lrx_link/", "6_final.gds"))
        # the mode files sign-off read (it records them, not the files they source)
        checks += [(path, "/", os.path.basename(path)) for key, path in pairs(args.sdc) if key == level]
        for path, where, name in checks:
            if where is None:
                recorded = [digest for key, digest in inputs.items() if os.path.normpath(key) == os.path.normpath(name)]
            else:
                recorded = [digest for key, digest in inputs.items()
                            if os.path.basename(key) == name and where in f"/{key}"]
            if not recorded:
                problems.append(f"{report} records no {name if where is None else where.strip('/') + '/' + name}")
            elif sha256(path) not in recorded:
                problems.append(f"{path} is not the file {level}'s sign-off in {folder} ran on; run the sign-off "
                                f"again or point the hand-off at the matching files")
    if problems:
        for problem in problems:
            say(f"ERROR {problem}")
        sys.exit(1)
    say("inputs present; the databases, partition views and mode SDC files are those the sign-off runs read")


def manifest(args):
    root = pathlib.Path(args.dir)
    expected = sorted(set(args.expect))
    present = sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file())
    problems = []
    for name in expected:
        path = root / name
        if not path.is_file():
            problems.append(f"missing {name}")
        elif path.stat().st_size == 0:
            problems.append(f"empty {name}")
    manifest_name = pathlib.Path(args.out).name
    for name in present:
        if name not in expected and name != manifest_name:
            problems.append(f"unexpected {name}")
    if problems:
        for problem in problems:
            say(f"ERROR manifest: {problem}")
        sys.exit(1)

    try:
        commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    lines = [
        "# Bisbeeite-LRX hand-off, generated by make handoff (flow/handoff.mk, flow/scripts/handoff.py); do not edit",
        f"# tree {commit}; sizes in bytes; Liberty views slow = SS, typical = TT, fast = FF",
        f"# {'bytes':>12}  {'sha256':64}  file",
    ]
    total = 0
    for name in expected:
        path = root / name
        size = path.stat().st_size
        total += size
        lines.append(f"{size:>14}  {sha256(path)}  {name}")
    lines.append(f"# {len(expected)} files, {total} bytes")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"manifest {args.out}: {len(expected)} files, {total / 1e6:.1f} MB")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--input", action="append", help="PATH=HINT")
    check_parser.add_argument("--spef", action="append", help="LEVEL=FOLDER of SS.spef, TT.spef, FF.spef")
    check_parser.add_argument("--signoff", action="append", help="LEVEL=sign-off output folder")
    check_parser.add_argument("--database", action="append", help="LEVEL=final database")
    check_parser.add_argument("--sdc", action="append", help="LEVEL=mode SDC that sign-off must have read")
    check_parser.add_argument("--views", required=True, help="the partition's views folder")
    check_parser.add_argument("--link-gds", required=True, help="the partition's GDS")
    manifest_parser = commands.add_parser("manifest")
    manifest_parser.add_argument("--dir", required=True)
    manifest_parser.add_argument("--expect", nargs="+", required=True)
    manifest_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    check(args) if args.command == "check" else manifest(args)


if __name__ == "__main__":
    main()
