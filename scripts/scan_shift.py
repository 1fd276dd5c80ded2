#!/usr/bin/env python3
# ==============================================================
# scan_shift.py : shift simulation through every scan chain
# ==============================================================

import argparse
import os
import random
import re
import subprocess
import sys

CHAIN_COUNT = 16
WALK_BITS = 16
MIXED_BITS = 32
PATTERN_BITS = 2 * WALK_BITS + MIXED_BITS

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
LIBERTY_FILES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
]
OWN_MODELS = [
    "tb/models/ICGx1_ASAP7_75t_L.sv",
    "tb/models/fakeram_256x64.sv",
    "tb/models/fakeram7_256x34.sv",
]

EXTRA_MODELS = []


class InputProblem(Exception):
    pass


def finish(verdict, code):
    print(f"SCAN SHIFT {verdict}")
    sys.exit(code)


# --------------------------------------------------------------
# Chain list
# --------------------------------------------------------------

def read_chains(path):
    chains = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputProblem(f"cannot read the chain list: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.replace("\\", ""))
            else:
                raise InputProblem(f"{path}:{number}: flop before the first chain header")

    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        raise InputProblem(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to {CHAIN_COUNT - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise InputProblem(f"chain {chain['index']} declares {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputProblem(f"cannot read the netlist: {error}")

    header = re.search(r"^module\s+(\w+)", text, re.M)
    if not header:
        raise InputProblem(f"{path} holds no module")

    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)

    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in statement.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        written = {name: net.strip() for name, net in pin.findall(match.group(3)) if "{" not in net}
        instances[plain(match.group(2))] = {
            "cell": cell,
            "pins": {name: plain(net) for name, net in written.items()},
            "written": written,
            "span": (match.start(3), match.end(3)),
        }
    if not instances:
        raise InputProblem(f"{path} holds no instances")
    return {"top": header.group(1), "ports": ports, "instances": instances, "text": text}


def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            names = set(re.findall(r"^\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", body, re.M))
            outputs[module] = names
    return outputs


# --------------------------------------------------------------
# Link inversions
# --------------------------------------------------------------

def drivers_of(netlist, outputs):
    drivers = {}
    for name, instance in netlist["instances"].items():
        for pin_name, net in instance["pins"].items():
            if pin_name in outputs.get(instance["cell"], ()):
                drivers[net] = (name, instance["cell"])
    return drivers


# A link is followed back through buffers and inverters to the first
# other driver. Which driver it reaches is left to the simulation.
def link_inversions(net, netlist, drivers):
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return inversions
        name, cell = drivers[net]
        if not re.match(r"(BUF|HB|INV)", cell):
            return inversions
        if cell.startswith("INV"):
            inversions += 1
        net = netlist["instances"][name]["pins"].get("A")
        if net is None:
            return inversions
    raise InputProblem(f"link through {net} does not end within 64 cells")


# A flop without scan pins (one with an asynchronous clear) takes its
# chain through an AO22 on its D pin, whose A1 is the scan enable and
# A2 the previous flop.
def scan_input(pins, netlist, drivers):
    if pins.get("D") not in drivers:
        return None
    name, cell = drivers[pins["D"]]
    if not cell.startswith("AO22"):
        return None
    mux = netlist["instances"][name]["pins"]
    enable = mux.get("A1")
    for _ in range(64):
        if enable == "scan_en":
            return mux.get("A2")
        if enable not in drivers or not re.match(r"(BUF|HB)", drivers[enable][1]):
            return None
        enable = netlist["instances"][drivers[enable][0]]["pins"].get("A")
    return None


def chain_inversions(chain, netlist, drivers):
    inversions = 0
    for flop in chain["flops"]:
        if flop not in netlist["instances"]:
            raise InputProblem(f"chain {chain['index']}: {flop} is not in the netlist")
        pins = netlist["instances"][flop]["pins"]
        if "SI" not in pins and scan_input(pins, netlist, drivers):
            pins = dict(pins, SI=scan_input(pins, netlist, drivers))
        if "SI" not in pins or "QN" not in pins:
            raise InputProblem(f"chain {chain['index']}: {flop} has no SI or QN connection")
        inversions += 1 + link_inversions(pins["SI"], netlist, drivers)
    inversions += link_inversions(f"scan_out[{chain['index']}]", netlist, drivers)
    return inversions


# --------------------------------------------------------------
# Broken copy
# --------------------------------------------------------------

# The middle flop of the chain takes its scan input from the flop two
# places ahead, so that one flop drops out of the shift path.
def break_chain(netlist, chain, path):
    flops = chain["flops"]
    middle = len(flops) // 2
    victim = flops[middle]
    source = flops[middle - 2]
    source_net = netlist["instances"][source]["written"]["QN"]
    start, end = netlist["instances"][victim]["span"]
    body = netlist["text"][start:end]
    broken, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({source_net} )", body)
    if count != 1:
        raise InputProblem(f"{victim} has {count} SI pins")
    with open(path, "w") as handle:
        handle.write(netlist["text"][:start] + broken + netlist["text"][end:])
    print(f"fault: chain {chain['index']} flop {middle} ({victim}) shifts from {source}")


# --------------------------------------------------------------
# Patterns
# --------------------------------------------------------------

# The walking bit sits at another place in each chain and the mixed
# bits differ, so that two crossed chains cannot both pass.
def pattern_of(index):
    walking_one = [1 if i == index % WALK_BITS else 0 for i in range(WALK_BITS)]
    walking_zero = [0 if i == index % WALK_BITS else 1 for i in range(WALK_BITS)]
    mixed = random.Random(1000 + index).choices((0, 1), k=MIXED_BITS)
    return walking_one + walking_zero + mixed


# --------------------------------------------------------------
# Testbench
# --------------------------------------------------------------

BENCH = """\
// ============================================================
// scan_shift_tb.v : generated scan shift testbench
// ============================================================

`timescale 1ns/1ps

module scan_shift_tb;

{declarations}

  {top} dut (
{connections}
  );

  reg [{last_bit}:0] pattern [0:{last_chain}];
  integer output_file;
  integer shift;
  integer chain;

  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  initial begin
{pattern_lines}

    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
{quiet_inputs}
    output_file = $fopen("{observed}", "w");

    // Inputs change and outputs are sampled at the falling edge.
    #2.5;
    for (shift = 0; shift < {shifts}; shift = shift + 1) begin
      for (chain = 0; chain < {chains}; chain = chain + 1) begin
        scan_in[chain] = (shift < {pattern_bits}) ? pattern[chain][shift] : 1'bx;
      end
      #10;
      $fdisplay(output_file, "%b", scan_out);
    end

    $fclose(output_file);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


def write_bench(netlist, chains, path, observed):
    shifts = max(chain["length"] for chain in chains) + PATTERN_BITS
    driven = {"core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_en", "test_mode", "scan_in"}

    declarations = []
    connections = []
    quiet_inputs = []
    for name, (direction, width) in netlist["ports"].items():
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {kind} {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in driven:
            quiet_inputs.append(f"    {name} = {width}'d0;")
    for name in driven:
        if name not in netlist["ports"]:
            raise InputProblem(f"the netlist has no port {name}")

    pattern_lines = []
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(pattern_of(chain["index"])))
        pattern_lines.append(f"    pattern[{chain['index']}] = {PATTERN_BITS}'b{bits};")

    with open(path, "w") as handle:
        handle.write(BENCH.format(
            declarations="\n".join(declarations),
            top=netlist["top"],
            connections=",\n".join(connections),
            last_bit=PATTERN_BITS - 1,
            last_chain=CHAIN_COUNT - 1,
            pattern_lines="\n".join(pattern_lines),
            quiet_inputs="\n".join(quiet_inputs),
            observed=observed,
            shifts=shifts,
            chains=CHAIN_COUNT,
            pattern_bits=PATTERN_BITS))
    return shifts


# --------------------------------------------------------------
# Cell models and simulation
# --------------------------------------------------------------

def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise InputProblem(f"{command[0]} exited with {result.returncode}, see {log_path}:\n  " + "\n  ".join(tail))


def make_cell_models(work):
    libraries = []
    for vt in ("LVT", "SLVT"):
        for name in LIBERTY_FILES:
            path = os.path.join(LIBERTY_DIR, name.format(vt=vt))
            if not os.path.exists(path):
                raise InputProblem(f"Liberty file {path} is missing")
            libraries.append(path)

    # The clock gate has no Liberty function, so Yosys leaves it out
    # and the project's own model stands in.
    models = os.path.join(work, "asap7_cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"))
    return models


def simulate(netlist_path, bench, models, work):
    binary = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist_path, models, *OWN_MODELS, *EXTRA_MODELS],
        os.path.join(work, "iverilog.log"))
    run(["vvp", "-n", binary], os.path.join(work, "vvp.log"))
    with open(os.path.join(work, "vvp.log")) as log:
        if "SHIFT DONE" not in log.read():
            raise InputProblem("the simulation stopped before the last shift")


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------

def observed_streams(path, shifts):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != shifts or any(len(line) != CHAIN_COUNT for line in lines):
        raise InputProblem(f"{path} holds {len(lines)} samples, not {shifts} of {CHAIN_COUNT} bits")
    return [[line[CHAIN_COUNT - 1 - index] for line in lines] for index in range(CHAIN_COUNT)]


# Where the pattern came out at another delay or polarity, that delay
# is reported to locate the break.
def emerging_shift(stream, pattern):
    for shift in range(1, len(stream) - len(pattern) + 2):
        window = stream[shift - 1:shift - 1 + len(pattern)]
        for flip in (0, 1):
            if window == [str(bit ^ flip) for bit in pattern]:
                return shift, flip
    return None, None


def judge(chain, stream, inversions):
    pattern = pattern_of(chain["index"])
    length = chain["length"]
    flip = inversions % 2
    expected = [str(bit ^ flip) for bit in pattern]

    # Sample s is taken after shift s + 1, so bit 0 leaves after exactly
    # as many shifts as the chain has flops.
    window = stream[length - 1:length - 1 + PATTERN_BITS]
    prefix = f"chain {chain['index']:2d}  {chain['clock']:<8s} {length:4d} flops  {inversions:4d} inversions"
    if window == expected:
        print(f"{prefix}  PASS")
        return True

    mismatches = [i for i in range(PATTERN_BITS) if window[i] != expected[i]]
    first = mismatches[0]
    detail = f"{len(mismatches)} of {PATTERN_BITS} bits wrong, first at shift {length + first}: expected {expected[first]}, got {window[first]}"
    shift, seen_flip = emerging_shift(stream, pattern)
    if shift is not None:
        polarity = "inverted" if seen_flip else "true"
        detail += f"; the pattern came out {polarity} after {shift} shifts"
    print(f"{prefix}  FAIL  {detail}")
    return False


# --------------------------------------------------------------
# Main
# --------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the scan-inserted netlist.")
    parser.add_argument("--netlist", default="build/tfoe/scan/tfoe_scan.v")
    parser.add_argument("--chains", default="build/tfoe/scan/tfoe_chains.txt")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--fault", action="store_true", help="check a copy with one chain broken, which must fail")
    parser.add_argument("--fault-chain", type=int, default=7)
    parser.add_argument("--models", nargs="*", default=[], help="cell models beyond tb/models")
    arguments = parser.parse_args()

    try:
        work = arguments.work
        if arguments.fault:
            work = os.path.join(work, "fault")
        os.makedirs(work, exist_ok=True)

        chains = read_chains(arguments.chains)
        netlist = read_netlist(arguments.netlist)
        netlist_path = arguments.netlist
        if arguments.fault:
            netlist_path = os.path.join(work, "tfoe_scan_broken.v")
            break_chain(netlist, chains[arguments.fault_chain], netlist_path)
            netlist = read_netlist(netlist_path)

        models = make_cell_models(work)
        EXTRA_MODELS.extend(arguments.models)
        drivers = drivers_of(netlist, cell_outputs([models, *OWN_MODELS, *EXTRA_MODELS]))
        inversions = [chain_inversions(chain, netlist, drivers) for chain in chains]

        bench = os.path.join(work, "scan_shift_tb.v")
        observed = os.path.join(work, "scan_out.txt")
        shifts = write_bench(netlist, chains, bench, observed)
        print(f"Scan shift of {netlist_path}: {len(chains)} chains, {PATTERN_BITS}-bit patterns, {shifts} shifts")
        simulate(netlist_path, bench, models, work)
        streams = observed_streams(observed, shifts)
    except InputProblem as problem:
        print(f"ERROR: {problem}")
        finish("FAIL", 2)

    passed = [judge(chain, streams[chain["index"]], inversions[chain["index"]]) for chain in chains]
    if all(passed):
        finish("PASS", 0)
    finish("FAIL", 1)


if __name__ == "__main__":
    main()
