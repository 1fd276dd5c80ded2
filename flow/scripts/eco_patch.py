#!/usr/bin/env python3
# ==============================================================
# eco_patch.py : functional patch from the resynthesized netlist
# ==============================================================
"""Usage: eco_patch.py --start START.v --patched PATCHED.v --liberty LIB... --out DIR

Writes DIR/patch.tcl, the odb edits, with DIR/patch.rpt and cells.txt.
"""

import argparse
import gzip
import os
import random
import re
import sys

# Nets are compared by simulation on 4096 random values of every
# register, port and macro output, shared by both netlists. Scan_en is
# held at 0, since the patched netlist has no scan. Test_mode stays
# free, so that a net which differs only in test mode is never taken.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
HELD_LOW = ("scan_en",)
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"
TIE_LOW = "TIELOx1_ASAP7_75t_L"

# The library has no 2:1 mux, so the scan mux is an AO22 and an inverter.
MUX_GATE = "AO22x1_ASAP7_75t_L"
MUX_INVERTER = "INVx1_ASAP7_75t_L"


# --------------------------------------------------------------
# Liberty
# --------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            storage = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            cell = {"inputs": [], "outputs": {}, "sequential": bool(storage) or "statetable" in body,
                    "state": (storage.group(2), storage.group(3)) if storage else None,
                    "clear": None, "preset": None, "next_state": None, "clocked_on": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                following = body[pin.end():pin.end() + 400]
                direction = re.search(r"direction\s*:\s*(\w+)", following)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.match(r"[^}]*?\bfunction\s*:\s*\"([^\"]*)\"", following, re.S)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cell["buses"] = {bus.group(1): re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 400]).group(1)
                             for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)}
            if storage:
                group = body[storage.end():storage.end() + 600]
                group = group[:group.index("}")]
                for key in ("clear", "preset", "next_state", "clocked_on"):
                    found = re.search(r"\b" + key + r"\s*:\s*\"([^\"]*)\"", group)
                    if found:
                        cell[key] = found.group(1)
            cells[match.group(1)] = cell
    return cells


COMPILED = {}


def compile_function(expression):
    if expression not in COMPILED:
        COMPILED[expression] = compile_expression(expression)
    return COMPILED[expression]


def compile_expression(expression):
    if expression.strip() in ("0", "1"):
        return compile("MASK" if expression.strip() == "1" else "0", expression, "eval")
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return compile(python.strip(), expression, "eval")


# --------------------------------------------------------------
# Flat netlist
# --------------------------------------------------------------

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            rest = statement[len(head):].strip()
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{clean(name)}[{bit}]"] = head
            else:
                for name in rest.split(","):
                    ports[clean(name)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            left, right = statement[len(head):].split("=", 1)
            aliases.append((clean(left), clean(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"ERROR: cannot read the statement '{statement[:80]}' in {path}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", connections):
            bits = [clean(item) for item in re.findall(IDENT + r"|1'b[01]", pin.group(2))]
            for index, net in enumerate(bits):
                pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = net
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(" + IDENT + r"|1'b[01])?\s*\)", connections):
            if pin.group(2) is not None:
                pins[pin.group(1)] = clean(pin.group(2))
        instances[name] = (master, pins)
    return ports, instances, aliases


def is_output(cell, pin):
    return pin in cell["outputs"] or cell["buses"].get(pin.split("[")[0]) == "output"


def register_key(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in aliases:
            self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                raise SystemExit(f"ERROR: no Liberty cell {master} for {name}")
            cell = cells[master]
            for pin, net in pins.items():
                net = self.resolve(net)
                if is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {register_key(name): name for name, (master, _) in self.instances.items()
                          if cells[master]["sequential"] and cells[master]["next_state"]}
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def leaf(self, net, leaves):
        if net in ("1'b0",):
            return 0
        if net in ("1'b1",):
            return MASK
        if net in HELD_LOW:
            return 0
        if net in self.ports and self.ports[net] == "input":
            return leaves.setdefault(("port", net), random.getrandbits(WIDTH))
        return None

    def value(self, net, leaves):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            direct = self.leaf(current, leaves)
            if direct is not None:
                self.values[current] = direct
                stack.pop()
                continue
            if current not in self.driver:
                raise SystemExit(f"ERROR: net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            cell = self.cells[master]
            if cell["sequential"] or cell["outputs"].get(pin) is None:
                # Register, latch, clock gate or macro output: a leaf of its own.
                key = register_key(name) if cell["state"] else (name, pin)
                state = leaves.setdefault(("state", key), random.getrandbits(WIDTH))
                function = cell["outputs"].get(pin)
                if function is not None and cell["state"]:
                    variables = {cell["state"][0]: state, cell["state"][1]: ~state & MASK}
                    state = eval(compile_function(function), {"MASK": MASK}, {"v": variables}) & MASK
                self.values[current] = state
                stack.pop()
                continue
            inputs = [self.resolve(pins[input_pin]) for input_pin in cell["inputs"] if input_pin in pins]
            missing = [item for item in inputs if item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            environment = {input_pin: self.values[self.resolve(pins[input_pin])]
                           for input_pin in cell["inputs"] if input_pin in pins}
            self.values[current] = eval(compile_function(cell["outputs"][pin]), {"MASK": MASK}, {"v": environment}) & MASK
            stack.pop()
        return self.values[net]


# --------------------------------------------------------------
# Register functions
# --------------------------------------------------------------

def names_in(expression):
    return re.findall(r"\b[A-Za-z_]\w*\b", expression or "")


def register_function(design, name, kind, leaves):
    """Next state, clear or preset of a register, on the shared random values."""
    master, pins = design.instances[name]
    cell = design.cells[master]
    expression = cell[kind]
    if not expression:
        return 0
    environment = {pin: design.value(pins[pin], leaves) for pin in names_in(expression)}
    return eval(compile_function(expression), {"MASK": MASK}, {"v": environment}) & MASK


# A file keeps its date when its content is the same, so that make
# does not run the ECO stage again for an unchanged patch.
def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    random.seed(1)

    cells = read_liberty(args.liberty)
    start = Design(args.start, cells)
    patched = Design(args.patched, cells)
    leaves = {}

    only_start = sorted(set(start.registers) - set(patched.registers))
    only_patched = sorted(set(patched.registers) - set(start.registers))
    if only_start or only_patched:
        print("ERROR: registers differ by name")
        for key in only_start[:20]:
            print(f"  only in the start: {key}")
        for key in only_patched[:20]:
            print(f"  only in the patched netlist: {key}")
        sys.exit(1)

    # Changed registers
    changed = []
    for key in sorted(patched.registers):
        new_name = patched.registers[key]
        old_name = start.registers[key]
        differs = [kind for kind in ("next_state", "clear", "preset")
                   if register_function(patched, new_name, kind, leaves) != register_function(start, old_name, kind, leaves)]
        if differs:
            changed.append((key, old_name, new_name, differs))

    # Start nets by the values they carry, for reuse
    for net in list(start.driver):
        start.value(net, leaves)
    by_value = {}
    for net, value in start.values.items():
        if net in start.driver or net in start.ports:
            by_value.setdefault(value, net)

    report = [f"Registers compared: {len(patched.registers)}", f"Registers changed: {len(changed)}"]
    tcl = ["set block [ord::get_db_block]", "set db [ord::get_db]"]
    new_cells = []
    new_nets = []
    added_loads = []

    def net_ref(net):
        return "[$block findNet {" + net + "}]"

    def create_net(name):
        tcl.append(f"odb::dbNet_create $block {{{name}}}")
        new_nets.append(name)
        return name

    def create_cell(master, name, connections):
        tcl.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {{{name}}}]")
        tcl.append("$inst setLocation {*}$place")
        tcl.append("$inst setPlacementStatus PLACED")
        for pin, net in connections.items():
            tcl.append(f"[$inst findITerm {pin}] connect {net_ref(net)}")
            if not is_output(cells[master], pin):
                added_loads.append(net)
        new_cells.append((name, master))

    def start_net_for(net, base, depth=0):
        """A start net with the patched net's function, or else a copy of its cone."""
        value = patched.value(net, leaves)
        if value in (0, MASK):
            # A tie of its own, since a start tie may be anywhere on the die
            high = value == MASK
            tie_net = create_net(f"{base}_tie_{'high' if high else 'low'}")
            create_cell(TIE_HIGH if high else TIE_LOW, f"{base}_tie", {"H" if high else "L": tie_net})
            return tie_net
        if value in by_value:
            return by_value[value]
        if depth > 50:
            raise SystemExit(f"ERROR: the cone of {net} is too deep to copy")
        name, pin = patched.driver[patched.resolve(net)]
        master, pins = patched.instances[name]
        connections = {input_pin: start_net_for(pins[input_pin], base, depth + 1)
                       for input_pin in cells[master]["inputs"] if input_pin in pins}
        output = create_net(f"{base}_cone_net_{len(new_nets)}")
        connections[pin] = output
        create_cell(master, f"{base}_cone_{len(new_cells)}", connections)
        by_value[value] = output
        return output

    removed = set()
    for key, old_name, new_name, differs in changed:
        old_master, old_pins = start.instances[old_name]
        new_master, new_pins = patched.instances[new_name]
        old_cell, new_cell = cells[old_master], cells[new_master]
        report.append(f"  {key}: {', '.join(differs)} differ ({old_master} {old_name} -> {new_master} {new_name})")
        if old_cell["state"] is None or new_cell["state"] is None:
            raise SystemExit(f"ERROR: {key} is not a flip-flop in both netlists")

        tcl.append(f"set old [$block findInst {{{old_name}}}]")
        tcl.append("set place [$old getLocation]")
        connections = {}
        connections[names_in(new_cell["clocked_on"])[0]] = start.resolve(old_pins[names_in(old_cell["clocked_on"])[0]])
        for pin in new_cell["outputs"]:
            if pin not in old_pins:
                raise SystemExit(f"ERROR: {old_name} has no output {pin} to give to {new_master}")
            connections[pin] = start.resolve(old_pins[pin])

        # Data: the start's functional data net if it still serves.
        data_pins = names_in(new_cell["next_state"])
        if len(data_pins) != 1:
            raise SystemExit(f"ERROR: {new_master} is a scan flop; the patch expects a plain one")
        data_pin = data_pins[0]
        start_data = start.resolve(old_pins["D"])
        if patched.value(new_pins[data_pin], leaves) == start.value(start_data, leaves):
            data_source = start_data
        else:
            data_source = start_net_for(new_pins[data_pin], key)
        for kind in ("clear", "preset"):
            for pin in names_in(new_cell[kind]):
                connections[pin] = start_net_for(new_pins[pin], key)

        # Scan: a mux on scan_en where the new cell has no scan pins
        if "SE" in old_pins and "SI" in old_pins:
            scan_enable, scan_in = start.resolve(old_pins["SE"]), start.resolve(old_pins["SI"])
            enable_low = create_net(f"{key}_scan_en_n")
            create_cell(MUX_INVERTER, f"{key}_scan_inv", {"A": scan_enable, "Y": enable_low})
            muxed = create_net(f"{key}_scan_d")
            create_cell(MUX_GATE, f"{key}_scan_mux",
                        {"A1": scan_enable, "A2": scan_in, "B1": enable_low, "B2": data_source, "Y": muxed})
            data_source = muxed
            report.append(f"    scan mux on {scan_enable} keeps it after {scan_in} in its chain")
        connections[data_pin] = data_source

        # The new cell keeps the start's name, so that the logic of the
        # registers that read it is unchanged by name as well.
        tcl.append("odb::dbInst_destroy $old")
        create_cell(new_master, old_name, connections)
        removed.add(old_name)

    # Start cells that drive nothing once the edit is made
    load_count = {}
    for name, (master, pins) in start.instances.items():
        for pin, net in pins.items():
            if not is_output(cells[master], pin):
                net = start.resolve(net)
                load_count[net] = load_count.get(net, 0) + 1
    for net in added_loads:
        load_count[net] = load_count.get(net, 0) + 1
    pending = list(removed)
    swept = []
    while pending:
        gone = pending.pop()
        master, pins = start.instances[gone]
        for pin, net in pins.items():
            if is_output(cells[master], pin):
                continue
            net = start.resolve(net)
            load_count[net] -= 1
            if load_count[net] or net in start.ports or net not in start.driver:
                continue
            driver, _ = start.driver[net]
            driver_cell = cells[start.instances[driver][0]]
            if driver in removed or driver_cell["sequential"] or driver_cell["outputs"].get(_) is None:
                continue
            outputs = [start.resolve(item) for output_pin, item in start.instances[driver][1].items()
                       if output_pin in driver_cell["outputs"]]
            if any(load_count.get(item, 0) or item in start.ports for item in outputs):
                continue
            removed.add(driver)
            swept.append(driver)
            pending.append(driver)
            tcl.append(f"odb::dbInst_destroy [$block findInst {{{driver}}}]")

    report.append(f"Cells added: {len(new_cells)}")
    for name, master in new_cells:
        report.append(f"  {name} {master}")
    report.append(f"Cells removed: {len(removed)} ({len(swept)} of them dead after the edit, the others replaced under their names)")
    for name in sorted(removed):
        report.append(f"  {name} {start.instances[name][0]}")
    report.append(f"Nets added: {len(new_nets)}")

    os.makedirs(args.out, exist_ok=True)
    write_if_changed(os.path.join(args.out, "patch.tcl"), "# Generated by flow/scripts/eco_patch.py\n" + "\n".join(tcl) + "\n")
    write_if_changed(os.path.join(args.out, "cells.txt"), "".join(f"{name}\n" for name, _ in new_cells))
    write_if_changed(os.path.join(args.out, "patch.rpt"), "\n".join(report) + "\n")
    print("\n".join(report))
    if not changed:
        print("ERROR: the patched netlist changes no register")
        sys.exit(1)


if __name__ == "__main__":
    main()
