#!/usr/bin/env python3
# ============================================================
# gen_tables.py : quarter-wave sine table of the correlator lanes
# ============================================================

import argparse
import math
import sys

# ------------------------------------------------------------
# Table
# ------------------------------------------------------------

TABLE_SIZE = 256
AMPLITUDE = 2047
MAGNITUDE_W = 11


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def quarter_sine():
    return [round_half_away(AMPLITUDE * math.sin(2 * math.pi * i / 1024)) for i in range(TABLE_SIZE + 1)]


# ------------------------------------------------------------
# SystemVerilog text
# ------------------------------------------------------------

def function_text():
    table = quarter_sine()
    lines = [
        "  // Quarter-wave sine table, written by model/gen_tables.py",
        "  // Each entry is {Q[256 - index], Q[index]}, so one lookup gives both rotation terms.",
        "  function automatic logic [2*MAGNITUDE_W-1:0] quarter_wave(input logic [7:0] index);",
        "    case (index)",
    ]
    for i in range(TABLE_SIZE):
        lines.append(f"      8'd{i:<3}: quarter_wave = {{11'd{table[TABLE_SIZE - i]}, 11'd{table[i]}}};")
    lines += [
        "    endcase",
        "  endfunction",
    ]
    return "\n".join(lines) + "\n"


# ------------------------------------------------------------
# Command line
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Print the lane sine table as a SystemVerilog function.")
    parser.add_argument("--check", metavar="FILE", help="fail unless FILE holds the table as printed")
    arguments = parser.parse_args()

    text = function_text()
    if arguments.check is None:
        sys.stdout.write(text)
        return 0

    with open(arguments.check, encoding="utf-8") as source:
        if text in source.read():
            return 0
    print(f"{arguments.check}: quarter-wave table differs from model/gen_tables.py", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
