#!/usr/bin/env python3
# ==============================================================
# chain_compare.py : one scan chain against a reference list
# ==============================================================

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain":
                if len(fields) != 4:
                    raise ValueError(f"{path}:{number}: a chain line needs index, clock and length")
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
                continue
            if current is None or len(fields) != 1:
                raise ValueError(f"{path}:{number}: cannot read '{text}'")
            chains[current]["flops"].append(fields[0])
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


# Synthesis names a register by its signal and a cell-type suffix such
# as $_SDFF_PP0_ or $_DFF_PN0_, which changes with the register's reset.
def register_name(name):
    return re.sub(r"\$_\w+_$", "", name)


def main():
    parser = argparse.ArgumentParser(description="Compare one scan chain's length and order with a reference.")
    parser.add_argument("reference")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, required=True)
    arguments = parser.parse_args()

    try:
        reference = read_chains(arguments.reference)
        built = read_chains(arguments.chains)
    except (OSError, ValueError) as error:
        print(f"ERROR: {error}")
        print("CHAIN COMPARE FAIL")
        return 1

    index = arguments.chain
    if index not in reference or index not in built:
        print(f"FAIL  chain {index} is missing from {arguments.reference if index not in reference else arguments.chains}")
        print("CHAIN COMPARE FAIL")
        return 1

    expected = reference[index]
    found = built[index]
    failures = 0

    if expected["clock"] != found["clock"]:
        print(f"FAIL  clock: {found['clock']}, reference {expected['clock']}")
        failures += 1
    else:
        print(f"PASS  clock: {found['clock']}")

    if expected["length"] != found["length"]:
        print(f"FAIL  length: {found['length']}, reference {expected['length']}")
        failures += 1
    else:
        print(f"PASS  length: {found['length']}")

    moved = [(position, want, have)
             for position, (want, have) in enumerate(zip(expected["flops"], found["flops"]))
             if register_name(want) != register_name(have)]
    if moved:
        print(f"FAIL  order: {len(moved)} positions differ")
        for position, want, have in moved[:6]:
            print(f"      {position:4d}  {have}, reference {want}")
        failures += 1
    else:
        print(f"PASS  order: {min(expected['length'], found['length'])} positions equal")

    print(f"CHAIN COMPARE {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
