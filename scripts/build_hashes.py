#!/usr/bin/env python3
# ==============================================================
# build_hashes.py : hashes of a build's netlists and databases
# ==============================================================
"""Usage: build_hashes.py [--root DIR] [--levels L ...] [--check LIST]

Without --check, prints the SHA-256 of every netlist and database that
make builds for the given levels, one "hash  path" line each, paths
relative to the root (default build). With --check, compares them with
a list written earlier and fails on any file that is missing or
differs, or on a line of the list that cannot be read.
"""

import argparse
import hashlib
import os
import sys

STAGES = {
    "tfoe": [
        "tfoe/synth/1_synth.v",
        "tfoe/synth/1_synth.odb",
        "tfoe/scan/tfoe_scan.v",
        "tfoe/scan/tfoe_scan.odb",
        "tfoe/floorplan/tfoe_floorplan.odb",
        "tfoe/place/tfoe_global.odb",
        "tfoe/place/tfoe_place.odb",
        "tfoe/cts/tfoe_cts.odb",
        "tfoe/route/tfoe_global_route.odb",
        "tfoe/route/tfoe_route.odb",
        "tfoe/route/tfoe_route.def",
        "tfoe/route/tfoe_route.spef",
        "tfoe/eco/tfoe_eco.odb",
        "tfoe/eco/tfoe_eco.spef",
        "tfoe/final/final.odb",
        "tfoe/final/final.def",
        "tfoe/final/final.v",
    ],
    "tfoe_reduced": [
        "tfoe_reduced/floorplan/tfoe_floorplan.odb",
        "tfoe_reduced/place/tfoe_global.odb",
        "tfoe_reduced/place/tfoe_place.odb",
        "tfoe_reduced/cts/tfoe_cts.odb",
        "tfoe_reduced/route/tfoe_global_route.odb",
        "tfoe_reduced/route/tfoe_route.odb",
        "tfoe_reduced/route/tfoe_route.def",
        "tfoe_reduced/route/tfoe_route.spef",
        "tfoe_reduced/eco/tfoe_eco.odb",
        "tfoe_reduced/eco/tfoe_eco.spef",
        "tfoe_reduced/final/final.odb",
        "tfoe_reduced/final/final.def",
        "tfoe_reduced/final/final.v",
    ],
    "tfoe_reduced_eco1": [
        "tfoe_reduced_eco1/synth/1_synth.v",
        "tfoe_reduced_eco1/synth/1_synth.odb",
        "tfoe_reduced_eco1/synth/flat.v",
        "tfoe_reduced_eco1/eco/patch.tcl",
        "tfoe_reduced_eco1/eco/tfoe_eco.odb",
        "tfoe_reduced_eco1/eco/tfoe_eco.spef",
        "tfoe_reduced_eco1/final/final.odb",
        "tfoe_reduced_eco1/final/final.def",
        "tfoe_reduced_eco1/final/final.v",
    ],
    "tfoe_fast": [
        "tfoe_fast/synth/1_synth.v",
        "tfoe_fast/synth/1_synth.odb",
        "tfoe_fast/scan/tfoe_scan.v",
        "tfoe_fast/scan/tfoe_scan.odb",
        "tfoe_fast/floorplan/tfoe_floorplan.odb",
        "tfoe_fast/place/tfoe_global.odb",
        "tfoe_fast/place/tfoe_place.odb",
        "tfoe_fast/cts/tfoe_cts.odb",
        "tfoe_fast/route/tfoe_global_route.odb",
        "tfoe_fast/route/tfoe_route.odb",
        "tfoe_fast/route/tfoe_route.def",
        "tfoe_fast/route/tfoe_route.spef",
        "tfoe_fast/eco/tfoe_eco.odb",
        "tfoe_fast/eco/tfoe_eco.spef",
        "tfoe_fast/final/final.odb",
        "tfoe_fast/final/final.def",
        "tfoe_fast/final/final.v",
    ],
}


def digest(path):
    # A SPEF carries the time it was written in its *DATE line, which is
    # left out of its hash.
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    sha.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default="build")
    parser.add_argument("--levels", nargs="+", default=list(STAGES), choices=list(STAGES))
    parser.add_argument("--files", nargs="+", help="paths under the root in place of the levels' lists")
    parser.add_argument("--check")
    args = parser.parse_args()
    paths = args.files or [path for level in args.levels for path in STAGES[level]]

    if not args.check:
        status = 0
        for path in paths:
            full = os.path.join(args.root, path)
            if not os.path.isfile(full):
                print(f"ERROR: {full} is missing", file=sys.stderr)
                status = 1
                continue
            print(f"{digest(full)}  {path}")
        return status

    expected = {}
    if not os.path.isfile(args.check):
        print(f"FAIL  {args.check} is missing")
        return 1
    with open(args.check) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                print(f"FAIL  {args.check}:{number}: cannot read '{line.rstrip()}'")
                return 1
            if fields[1] in expected:
                print(f"FAIL  {args.check}:{number}: {fields[1]} is listed twice")
                return 1
            expected[fields[1]] = fields[0]

    failed = 0
    for path in paths:
        full = os.path.join(args.root, path)
        if path not in expected:
            print(f"FAIL  {path}: not in {args.check}")
            failed += 1
        elif not os.path.isfile(full):
            print(f"FAIL  {path}: missing")
            failed += 1
        elif digest(full) != expected[path]:
            print(f"FAIL  {path}: differs")
            failed += 1
        else:
            print(f"PASS  {path}")
    print(f"BUILD HASHES {'FAIL' if failed else 'PASS'}: {len(paths) - failed} of {len(paths)} equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
