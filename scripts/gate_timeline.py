#!/usr/bin/env python3
# ==============================================================
# gate_timeline.py : memory gate record as a run-record table
# ==============================================================
"""Usage: gate_timeline.py [PEAKS]

Reads the memory gate's record (default build/.memory/peaks.txt) and
prints its stages as a reStructuredText table, in order of start, with
minutes from the first start. A line that cannot be read fails the
script.
"""

import re
import sys

LINE = re.compile(
    r"^(?P<stage>\S+)\s+start (?P<start>\d\d:\d\d:\d\d)\s+waited\s+(?P<waited>[\d.]+) min\s+"
    r"claimed\s+(?P<claimed>[\d.]+) GB\s+peak\s+(?P<peak>[\d.]+) GB\s+beside\s+(?P<beside>[\d.]+) GB\s+"
    r"(?P<length>[\d.]+) min\s+exit (?P<exit>-?\d+)$")


def seconds(clock):
    hours, minutes, secs = (int(part) for part in clock.split(":"))
    return hours * 3600 + minutes * 60 + secs


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/.memory/peaks.txt"
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = LINE.match(line.strip())
            if not match:
                print(f"ERROR: {path}:{number}: cannot read '{line.rstrip()}'", file=sys.stderr)
                return 1
            rows.append(match.groupdict())
    if not rows:
        print(f"ERROR: {path} holds no stage", file=sys.stderr)
        return 1

    # A run that passes midnight continues the clock past 24 hours.
    offset, previous = 0, None
    for row in rows:
        now = seconds(row["start"])
        if previous is not None and now + offset < previous - 12 * 3600:
            offset += 24 * 3600
        row["at"] = now + offset
        previous = row["at"]
    first = min(row["at"] for row in rows)
    rows.sort(key=lambda row: row["at"])

    header = ("Stage", "Start", "Minute", "Waited", "Length", "Claim", "Peak", "Beside", "Exit")
    table = [header]
    for row in rows:
        table.append((row["stage"], row["start"], f"{(row['at'] - first) / 60:.0f}",
                      f"{float(row['waited']):.1f}", f"{float(row['length']):.1f}",
                      f"{float(row['claimed']):g} GB", f"{float(row['peak']):.1f} GB",
                      f"{float(row['beside']):g} GB", row["exit"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    print(border)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(border)
    for line in table[1:]:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(border)
    return 0


if __name__ == "__main__":
    sys.exit(main())
