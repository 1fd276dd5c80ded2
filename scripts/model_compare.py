#!/usr/bin/env python3
# ==============================================================
# model_compare.py : SS timing model against flat timing
# ==============================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Port buses and what is compared on them
PORT_GROUPS = (
    ("est_data", "input setup"),
    ("rpt_ready", "input setup"),
    ("reg_wdata", "input setup"),
    ("rpt_data", "output delay"),
    ("reg_rdata", "output delay"),
)

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

# A model may miss the flat figure on any bit by a fifth of the 27 ps
# setup uncertainty, which covers the interpolation of its load tables.
TOLERANCE_PS = 5.0


def module_ports(netlist, module):
    """Port declarations of a module in a written netlist: name, direction, width."""
    text = netlist.read_text()
    start = re.search(rf"^module {module}\b", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {module} in {netlist}")
    header_end = text.index(";", start.end())
    ports = []
    for line in text[header_end + 1:].splitlines():
        match = DECLARATION.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((name, direction, None if high is None else (int(high), int(low))))
        elif line.strip() and ports:
            break
    if not ports:
        raise ValueError(f"no port declarations in {netlist}")
    return ports


def wrapper(ports, cell):
    """A top module that instantiates the model cell on ports of the same names."""
    lines = [f"module model_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bounds in ports:
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {cell} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compared_bits(ports):
    bits = []
    declared = {name: (direction, bounds) for name, direction, bounds in ports}
    for group, _ in PORT_GROUPS:
        if group not in declared:
            raise ValueError(f"port {group} is not declared")
        direction, bounds = declared[group]
        if bounds is None:
            bits.append((group, group, direction))
        else:
            high, low = bounds
            bits += [(group, f"{group}[{index}]", direction) for index in range(min(high, low), max(high, low) + 1)]
    return bits


def run_side(side, arguments, work, port_file):
    environment = dict(os.environ, COMPARE_SIDE=side, COMPARE_BUILD=arguments.build,
                       COMPARE_NAME=arguments.name, COMPARE_WORK=str(work), COMPARE_PORTS=str(port_file))
    command = shlex.split(arguments.openroad) + ["scripts/model_compare.tcl"]
    with open(work / f"{side}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"the {side} session failed; see {work / side}.log")
    slacks = {}
    for line in (work / f"{side}.txt").read_text().splitlines():
        fields = line.split()
        slacks[fields[0]] = None if "none" in fields[1:] else [float(value) for value in fields[1:]]
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the SS timing model with flat timing on port paths.")
    parser.add_argument("--build", default="build/tfoe")
    parser.add_argument("--name", default="tfoe")
    parser.add_argument("--openroad", default="openroad -exit -no_init -threads 3")
    arguments = parser.parse_args()

    work = Path(arguments.build) / "views" / "work" / "compare"
    work.mkdir(parents=True, exist_ok=True)
    try:
        ports = module_ports(Path(arguments.build) / "views" / f"{arguments.name}.v", "tfoe")
        bits = compared_bits(ports)
        (work / "model_top.v").write_text(wrapper(ports, "tfoe"))
        port_file = work / "ports.txt"
        port_file.write_text("".join(f"{bit} {direction}\n" for _, bit, direction in bits))
        flat = run_side("flat", arguments, work, port_file)
        model = run_side("model", arguments, work, port_file)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ERROR: {error}")
        print("MODEL COMPARE FAIL")
        return 1

    print(f"SS model {arguments.name}_ss.lib against flat timing of {arguments.build}/final/final.odb")
    print("Worst setup slack in ps, with the port budgets counted from the clock at the block's pin.")
    print("Sign-off counts them from the mean clock arrival at the registers, so output slack here is")
    print("lower by about the clock insertion. Flat is timed without derates, as the model is written,")
    print("and derated with the block's own.\n")
    header = (f"{'Port':<10} {'Check':<13} {'Bits':>4}  {'Worst bit':<14} {'Flat':>8} {'Model':>8} "
              f"{'Diff':>6} {'Max diff':>9} {'Derated':>8}  Result")
    print(header)
    print("-" * len(header))
    passed = True
    for group, check in PORT_GROUPS:
        members = [bit for name, bit, _ in bits if name == group]
        missing = [bit for bit in members if flat.get(bit) is None or model.get(bit) is None]
        if missing:
            print(f"{group:<10} {check:<13} {len(members):>4}  no path at {', '.join(missing[:4])}  FAIL")
            passed = False
            continue
        worst = min(members, key=lambda bit: flat[bit][0])
        largest = max(abs(model[bit][0] - flat[bit][0]) for bit in members)
        difference = model[worst][0] - flat[worst][0]
        derated = min(flat[bit][1] for bit in members)
        result = "PASS" if largest <= TOLERANCE_PS else "FAIL"
        passed = passed and result == "PASS"
        print(f"{group:<10} {check:<13} {len(members):>4}  {worst:<14} {flat[worst][0]:>8.1f} "
              f"{model[worst][0]:>8.1f} {difference:>+6.1f} {largest:>9.1f} {derated:>8.1f}  {result}")
    print(f"\nDiff is the model less flat at the worst bit, max diff the largest over all bits "
          f"(at most {TOLERANCE_PS:.1f} ps),")
    print("and derated the worst bit with the block's derates, which the model leaves out.")
    print(f"MODEL COMPARE {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
