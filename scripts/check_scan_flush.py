#!/usr/bin/env python3
# ============================================================================
# check_scan_flush.py
# Scan chain trace and shift simulation of the netlist
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DEFAULT_DB = "build/flow/results/asap7/poseidon_engine/base/6_final.odb"
MAX_CHAINS = 24
MAX_LENGTH = 500
PERIOD_NS = 10
LOAD_PROBES = 8

failures = 0


def verdict(ok, item, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item:24s} {text}", flush=True)
    if not ok:
        failures += 1


def finish():
    print(f"check_scan_flush: {'FAIL' if failures else 'PASS'} ({failures} failing items)")
    sys.exit(1 if failures else 0)


def run(command, log_path, **options):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, **options).returncode


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Reads the flat structural Verilog that OpenROAD writes. Any statement of
# another kind is an error, so that nothing is skipped unseen.
NET = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)"
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + NET + r"|\{[^{}]*\})?\s*\)")
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(r"^assign\s+" + NET + r"\s*=\s*" + NET + r"$")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
    top, _, body = modules[0]
    ports = {}
    instances = {}
    aliases = []
    unparsed = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement)
        if declaration:
            if declaration.group(1) in ("input", "output", "inout"):
                name = clean(declaration.group(5).strip())
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = declaration.group(1)
                    ports[name] = (declaration.group(1), high, low)
                else:
                    ports[name] = declaration.group(1)
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases.append((clean(assign.group(1)), clean(assign.group(2))))
            continue
        instance = INSTANCE.match(statement)
        if instance:
            master, name, pins = instance.groups()
            connections = {}
            remainder = CONNECTION.sub("", pins).replace(",", "").strip()
            if remainder:
                unparsed.append(statement[:120])
                continue
            for pin, net, _ in CONNECTION.findall(pins):
                if net.startswith("{"):
                    bits = [clean(bit.strip()) for bit in net[1:-1].split(",")]
                    for position, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{position}]"] = bit
                elif net:
                    connections[pin] = clean(net)
            instances[clean(name)] = (master, connections)
            continue
        unparsed.append(statement[:120])
    return top, ports, instances, aliases, unparsed


# ----------------------------------------------------------------------------
# Cell directions from the generated models
# ----------------------------------------------------------------------------
def read_directions(paths):
    directions = {}
    for path in paths:
        for name, text in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", open(path).read(), re.S):
            pins = {}
            for kind, pin in re.findall(r"^\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
                pins[pin] = kind
            directions[name] = pins
    return directions


def pin_direction(master, pin):
    return directions.get(master, {}).get(pin.split("[")[0])


def buffer_kind(master):
    if re.match(r"^(BUF|HB\d)", master):
        return "buffer"
    if re.match(r"^(INV|CKINV)", master):
        return "inverter"
    return None


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a layout")
parser.add_argument("database", nargs="?", default=os.environ.get("CHECK_DB", DEFAULT_DB))
parser.add_argument("--netlist", help="simulate this netlist instead of one written from the database")
parser.add_argument("--out", default="build/checks/scan_flush")
parser.add_argument("--description", help="chain description to write (default: OUT/scan_chains.txt)")
parser.add_argument("--expect", help="chain description that the netlist must match, such as doc/scan_chains.txt")
options = parser.parse_args()

os.chdir(ROOT)
out = os.path.abspath(options.out)
os.makedirs(out, exist_ok=True)
description_path = options.description or os.path.join(out, "scan_chains.txt")
started = time.time()

# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------
if options.netlist:
    netlist = os.path.abspath(options.netlist)
    verdict(os.path.isfile(netlist), "netlist", netlist)
else:
    netlist = os.path.join(out, "netlist.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    script = os.path.join(out, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(options.database)}}}\nwrite_verilog {{{netlist}}}\n")
    if not os.path.isfile(options.database):
        verdict(False, "netlist", f"database {options.database} not found")
        finish()
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                 os.path.join(out, "write_netlist.log"))
    verdict(status == 0 and os.path.isfile(netlist), "netlist", f"written from {options.database} (openroad exit {status})")
if failures:
    finish()

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions come from the typical Liberty of all three Vt flavors. Yosys
# leaves out the clock gate, whose model is in tests/scan.
library = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
liberty = []
for flavor in ("RVT", "LVT", "SLVT"):
    for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
        liberty += sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{group}_{flavor}_TT_nldm_*.lib*")))
cells = os.path.join(out, "cells.v")
if len(liberty) != 15:
    verdict(False, "cell_models", f"found {len(liberty)} of 15 typical Liberty files in {library}")
    finish()
if not os.path.isfile(cells):
    commands = []
    for path in liberty:
        local = os.path.join(out, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            subprocess.run(f"gzip -dc {path} > {local}", shell=True, check=True)
        else:
            local = path
        commands.append(f"read_liberty -ignore_redef -ignore_miss_func {local}")
    commands.append(f"write_verilog -noattr {cells}.tmp")
    status = run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(out, "cells.log"))
    if status != 0:
        verdict(False, "cell_models", f"yosys read_liberty failed, see {out}/cells.log")
        finish()
    os.rename(cells + ".tmp", cells)
models = os.path.join(ROOT, "tests/scan/scan_models.v")

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
try:
    top, ports, instances, aliases, unparsed = read_netlist(netlist)
except (OSError, ValueError) as error:
    verdict(False, "netlist_read", str(error))
    finish()
verdict(not unparsed, "netlist_read",
        f"{len(instances)} instances, {len(unparsed)} statements not understood" +
        (f", first: {unparsed[0]}" if unparsed else ""))

directions = read_directions([cells, models])
missing = sorted({master for master, pins in instances.values() if pins and master not in directions})
verdict(not missing, "cell_models", f"{len(directions)} models, no model for {len(missing)} used cells {missing[:5]}")
if failures:
    finish()

# assign statements join two names into one net
parent = {}


def find(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for left, right in aliases:
    parent[find(left)] = find(right)

loads, drivers, port_of = {}, {}, {}
for name, direction in ports.items():
    if isinstance(direction, tuple):
        continue
    net = find(name)
    port_of.setdefault(net, []).append(name)
    if direction == "input":
        drivers[net] = ("port", name)
for name, (master, pins) in instances.items():
    for pin, net in pins.items():
        net = find(net)
        if pin_direction(master, pin) == "output":
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))


def output_net(name):
    master, pins = instances[name]
    outputs = [find(net) for pin, net in pins.items() if pin_direction(master, pin) == "output"]
    return outputs[0] if len(outputs) == 1 else None


def single_input(name):
    master, pins = instances[name]
    inputs = [find(net) for pin, net in pins.items() if pin_direction(master, pin) == "input"]
    return inputs[0] if len(inputs) == 1 else None


# ----------------------------------------------------------------------------
# Clock of a flop
# ----------------------------------------------------------------------------
clock_cache = {}


def clock_port(net):
    start = net
    for _ in range(64):
        if net in clock_cache:
            break
        driver = drivers.get(net)
        if driver is None:
            clock_cache[net] = None
            break
        if driver[0] == "port":
            clock_cache[net] = driver[1]
            break
        master, pins = instances[driver[0]]
        if master.startswith("ICG"):
            net = find(pins["CLK"])
        elif buffer_kind(master):
            net = single_input(driver[0])
        else:
            clock_cache[net] = None
            break
    clock_cache[start] = clock_cache.get(net)
    return clock_cache[start]


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From each net of the chain, buffers and inverters are followed to the one
# SI pin or scan_out port that the net feeds. The scan_out gate is an AND2
# whose other input comes from scan_mode.
scan_mode_net = find("scan_mode")


def from_scan_mode(net):
    for _ in range(16):
        if net == scan_mode_net:
            return True
        driver = drivers.get(net)
        if driver is None or driver[0] == "port" or buffer_kind(instances[driver[0]][0]) != "buffer":
            return False
        net = single_input(driver[0])
    return False


def next_stops(net):
    stops = []
    frontier = [(net, 0, [])]
    seen = set()
    while frontier:
        current, inversions, path = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in port_of.get(current, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inversions, path))
        for name, pin in loads.get(current, []):
            master = instances[name][0]
            kind = buffer_kind(master)
            if master.startswith("SDFH") and pin == "SI":
                stops.append(("flop", name, inversions, path))
            elif kind and output_net(name):
                frontier.append((output_net(name), inversions + (kind == "inverter"), path + [name]))
            elif master.startswith("AND2") and pin == "A" and from_scan_mode(find(instances[name][1].get("B", ""))):
                frontier.append((output_net(name), inversions, path + [name]))
    return stops


scan_flops = sorted(name for name, (master, _) in instances.items() if master.startswith("SDFH"))
chains = []
for index in range(MAX_CHAINS):
    port = f"scan_in[{index}]"
    if port not in ports:
        verdict(False, f"trace_{index}", f"port {port} missing")
        continue
    net = find(port)
    if not next_stops(net):
        continue
    flops, inversions, problem, buffers = [], 0, None, 0
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            names = ", ".join(stop[1] for stop in stops[:3])
            problem = f"after {len(flops)} flops the net {net} feeds {len(stops)} scan stops ({names})"
            break
        kind, name, added, path = stops[0]
        inversions += added
        buffers += len(path)
        if kind == "port":
            if name != f"scan_out[{index}]":
                problem = f"ends at {name}"
            break
        if name in flops or len(flops) > 4 * MAX_LENGTH:
            problem = f"loops back to {name}"
            break
        flops.append(name)
        net = output_net(name)
        if net is None:
            problem = f"{name} has no single output"
            break
    clocks = sorted({str(clock_port(find(instances[name][1].get("CLK", "")))) for name in flops})
    parity = (len(flops) + inversions) % 2
    chains.append({"index": index, "flops": flops, "clocks": clocks, "inverters": inversions,
                   "buffers": buffers, "parity": parity, "problem": problem})
    verdict(problem is None, f"trace_{index}",
            f"{len(flops)} flops, clock {'/'.join(clocks)}, {buffers} buffers and inverters on the path, "
            f"{inversions} inversions outside the flops" + (f": {problem}" if problem else ""))
    verdict(len(clocks) == 1 and clocks[0] in ("clk", "ctrl_clk"), f"clock_{index}",
            f"flops clocked from {', '.join(clocks) or 'nothing'}")
    verdict(0 < len(flops) <= MAX_LENGTH, f"length_{index}", f"{len(flops)} flops (at most {MAX_LENGTH})")
    verdict(parity == len(flops) % 2, f"parity_{index}",
            f"{'inverted' if parity else 'upright'} at scan_out, as the interface gives for length {len(flops)}")

# ----------------------------------------------------------------------------
# Coverage of the scan flops
# ----------------------------------------------------------------------------
on_chain = [name for chain in chains for name in chain["flops"]]
verdict(0 < len(chains) <= MAX_CHAINS, "chain_count", f"{len(chains)} chains start at scan_in (at most {MAX_CHAINS})")
verdict(len(on_chain) == len(set(on_chain)) == len(scan_flops), "chain_coverage",
        f"{len(set(on_chain))} of {len(scan_flops)} SDFH flops on a chain, {len(on_chain) - len(set(on_chain))} twice")
unused = [f"scan_out[{index}]" for index in range(MAX_CHAINS) if index not in [chain["index"] for chain in chains]]
for port in unused:
    driver = drivers.get(find(port))
    tied = driver is not None and driver[0] != "port" and instances[driver[0]][0].startswith("TIELO")
    verdict(tied, f"unused_{port}", "held low by a tie cell" if tied else f"driven by {driver}")

# ----------------------------------------------------------------------------
# Chain description
# ----------------------------------------------------------------------------
traced = [chain for chain in chains if chain["problem"] is None and len(chain["clocks"]) == 1]
with open(description_path, "w") as stream:
    stream.write(f"# Scan chains of {options.database}, written by scripts/check_scan_flush.py\n"
                 "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT POLARITY, then POSITION FLOP IN OUT\n"
                 "# from scan_in to scan_out. Every flop is an SDFH, which takes SI and drives QN\n"
                 "# inverted; POLARITY tells whether scan_out shows the bit shifted in upright or\n"
                 "# inverted after LENGTH shifts. scan_mode and scan_enable are held at 1.\n")
    for chain in traced:
        polarity = "inverted" if chain["parity"] else "upright"
        stream.write(f"chain {chain['index']} {chain['clocks'][0]} {len(chain['flops'])} "
                     f"scan_in[{chain['index']}] scan_out[{chain['index']}] {polarity}\n")
        for position, name in enumerate(chain["flops"], start=1):
            stream.write(f"{position} {name} SI QN\n")
verdict(len(traced) == len(chains), "description", f"{len(traced)} chains written to {description_path}")

# ----------------------------------------------------------------------------
# Committed description
# ----------------------------------------------------------------------------
# Every line of the expected description is a comment, a chain header or a
# flop in position order. The traced chains must equal it, and the shift
# bench then checks each flop it names at its position.
HEADER = re.compile(r"^chain (\d+) (clk|ctrl_clk) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (upright|inverted)$")
FLOP = re.compile(r"^(\d+) (\S+) SI QN$")


def read_description(path):
    expected, problems = [], []
    for number, line in enumerate(open(path), start=1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        header, flop = HEADER.match(line), FLOP.match(line)
        if header:
            index, clock, length, scan_in, scan_out, polarity = header.groups()
            if not int(index) == int(scan_in) == int(scan_out):
                problems.append(f"line {number}: chain {index} names scan_in[{scan_in}] and scan_out[{scan_out}]")
            expected.append({"index": int(index), "clock": clock, "length": int(length),
                             "parity": int(polarity == "inverted"), "flops": []})
        elif flop and expected and int(flop.group(1)) == len(expected[-1]["flops"]) + 1:
            expected[-1]["flops"].append(flop.group(2))
        else:
            problems.append(f"line {number} not understood: {line[:80]}")
    for chain in expected:
        if len(chain["flops"]) != chain["length"]:
            problems.append(f"chain {chain['index']} gives length {chain['length']} and lists {len(chain['flops'])} flops")
    return expected, problems


def first_difference(chain, traced_chain):
    if traced_chain is None:
        return "not traced in the netlist"
    if chain["clock"] != traced_chain["clocks"][0]:
        return f"clock {chain['clock']} against {traced_chain['clocks'][0]}"
    if chain["parity"] != traced_chain["parity"]:
        return "polarity differs"
    for position, (named, found) in enumerate(zip(chain["flops"], traced_chain["flops"]), start=1):
        if named != found:
            return f"position {position} is {found}, the description names {named}"
    if len(chain["flops"]) != len(traced_chain["flops"]):
        return f"{len(traced_chain['flops'])} flops against {len(chain['flops'])}"
    return None


probed = [{"index": chain["index"], "flops": chain["flops"]} for chain in traced]
if options.expect:
    expect_path = os.path.abspath(options.expect)
    if not os.path.isfile(expect_path):
        verdict(False, "expect_read", f"{options.expect} not found")
        finish()
    expected, problems = read_description(expect_path)
    verdict(not problems and bool(expected), "expect_read",
            f"{len(expected)} chains in {options.expect}" + (f", {len(problems)} problems, first: {problems[0]}" if problems else ""))
    by_index = {chain["index"]: chain for chain in traced}
    differences = []
    for chain in expected:
        difference = first_difference(chain, by_index.get(chain["index"]))
        if difference:
            differences.append(f"chain {chain['index']}: {difference}")
    extra = sorted(set(by_index) - {chain["index"] for chain in expected})
    differences += [f"chain {index} traced but not in the description" for index in extra]
    verdict(not differences, "expect_match",
            f"{sum(len(chain['flops']) for chain in expected)} flops of {options.expect} against the traced chains, "
            f"{len(differences)} chains differ" + (f", first: {differences[0]}" if differences else ""))
    probed = [{"index": chain["index"], "flops": chain["flops"]} for chain in expected if chain["index"] in by_index]

# ----------------------------------------------------------------------------
# Shift bench
# ----------------------------------------------------------------------------
# All chains shift together under scan_mode and scan_enable. Each scan_in
# gets its own random stream, and each scan_out must show that stream one
# chain length later, inverted by the parity of the chain.
if not traced:
    finish()
cycles = max(len(chain["flops"]) for chain in traced) + 64
generator = random.Random(20240601)
streams = {chain["index"]: "".join(generator.choice("01") for _ in range(cycles)) for chain in traced}

inputs = [name for name, direction in ports.items() if direction == "input" or
          (isinstance(direction, tuple) and direction[0] == "input")]
scalar_inputs = [name for name in inputs if "[" not in name and not isinstance(ports[name], tuple)]
vector_inputs = [name for name in inputs if isinstance(ports[name], tuple)]
held = {"scan_mode": 1, "scan_enable": 1, "rst_n": 1, "ctrl_rst_n": 1}

bench = os.path.join(out, "scan_flush_tb.v")
with open(bench, "w") as stream:
    stream.write("`timescale 1ns/1ps\nmodule scan_flush_tb;\n")
    stream.write("  reg clk = 0;\n")
    stream.write(f"  always #{PERIOD_NS / 2} clk = ~clk;\n")
    for name in scalar_inputs:
        if name not in ("clk", "ctrl_clk"):
            stream.write(f"  reg {name} = {held.get(name, 0)};\n")
    for name in vector_inputs:
        _, high, low = ports[name]
        stream.write(f"  reg [{high}:{low}] {name} = 0;\n")
    outputs = [name for name, direction in ports.items() if isinstance(direction, tuple) and direction[0] == "output"]
    for name in outputs:
        _, high, low = ports[name]
        stream.write(f"  wire [{high}:{low}] {name};\n")
    for name, direction in ports.items():
        if direction == "output" and "[" not in name:
            stream.write(f"  wire {name};\n")
    connections = []
    for name, direction in ports.items():
        if "[" in name:
            continue
        signal = "clk" if name in ("clk", "ctrl_clk") else name
        connections.append(f".{name}({signal})")
    stream.write(f"  {top} dut ({', '.join(connections)});\n")
    for chain in traced:
        index = chain["index"]
        stream.write(f"  reg [{cycles - 1}:0] stream_{index} = {cycles}'b{streams[index][::-1]};\n")
    stream.write("  integer cycle;\n  integer errors [0:23];\n  integer first [0:23];\n  integer k;\n")
    stream.write("  integer load_errors [0:23];\n  integer load_first [0:23];\n")
    stream.write("  initial begin\n    for (k = 0; k < 24; k = k + 1) begin errors[k] = 0; first[k] = -1; "
                 "load_errors[k] = 0; load_first[k] = -1; end\n")
    stream.write(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin\n")
    stream.write("      @(negedge clk);\n")
    for chain in traced:
        index = chain["index"]
        stream.write(f"      scan_in[{index}] = stream_{index}[cycle];\n")
    stream.write("      @(posedge clk);\n      #(1);\n")
    for chain in traced:
        index, length, parity = chain["index"], len(chain["flops"]), chain["parity"]
        stream.write(f"      if (cycle >= {length - 1} && scan_out[{index}] !== "
                     f"(stream_{index}[cycle - {length - 1}] ^ 1'b{parity})) begin\n")
        stream.write(f"        if (errors[{index}] == 0) first[{index}] = cycle;\n")
        stream.write(f"        errors[{index}] = errors[{index}] + 1;\n      end\n")
    # In the last shifts, flop P of a chain holds the bit shifted in P - 1
    # cycles earlier, inverted once for each flop before it, and shows it
    # inverted at QN. Several shifts are probed, so that two flops out of
    # place that hold equal bits in one shift are caught in another.
    stream.write(f"      if (cycle >= {cycles - LOAD_PROBES}) begin\n")
    for chain in probed:
        index = chain["index"]
        for position, name in enumerate(chain["flops"], start=1):
            stream.write(f"        if (dut.\\{name} .QN !== ~(stream_{index}[cycle - {position - 1}] ^ 1'b{(position - 1) & 1})) begin "
                         f"if (load_errors[{index}] == 0) load_first[{index}] = {position}; "
                         f"load_errors[{index}] = load_errors[{index}] + 1; end\n")
    stream.write("      end\n")
    stream.write("    end\n")
    for chain in probed:
        index = chain["index"]
        stream.write(f'    $display("LOAD %0d %0d %0d %0d", {index}, load_errors[{index}], load_first[{index}], '
                     f'{len(chain["flops"])});\n')
    for chain in traced:
        index, length = chain["index"], len(chain["flops"])
        stream.write(f'    $display("FLUSH %0d %0d %0d %0d", {index}, errors[{index}], first[{index}], '
                     f'{cycles - length + 1});\n')
    stream.write('    $display("FLUSH END");\n    $finish;\n  end\nendmodule\n')

# Physical-only cells (taps, fill) get empty modules.
stubs = os.path.join(out, "physical_stubs.v")
with open(stubs, "w") as stream:
    for master in sorted({master for master, pins in instances.values() if not pins and master not in directions}):
        stream.write(f"module {master}();\nendmodule\n")

simulation = os.path.join(out, "scan_flush.vvp")
status = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_flush_tb", bench, netlist, cells, models, stubs],
             os.path.join(out, "iverilog.log"))
verdict(status == 0, "bench_build", f"iverilog exit {status}, log {out}/iverilog.log")
if status != 0:
    finish()
status = run(["vvp", "-n", simulation], os.path.join(out, "vvp.log"))
results = {}
loads_seen = {}
ended = False
for line in open(os.path.join(out, "vvp.log")):
    fields = line.split()
    if fields[:1] == ["FLUSH"] and len(fields) == 5:
        results[int(fields[1])] = tuple(int(field) for field in fields[2:])
    elif fields[:1] == ["LOAD"] and len(fields) == 5:
        loads_seen[int(fields[1])] = tuple(int(field) for field in fields[2:])
    elif fields == ["FLUSH", "END"]:
        ended = True
verdict(status == 0 and ended, "bench_run", f"vvp exit {status}, {cycles} shift cycles, log {out}/vvp.log")
for chain in traced:
    index = chain["index"]
    if index not in results:
        verdict(False, f"flush_{index}", "no result from the bench")
        continue
    errors, first, compared = results[index]
    verdict(errors == 0, f"flush_{index}",
            f"{compared} bits through {len(chain['flops'])} flops, {errors} wrong" +
            (f", first at shift {first}" if errors else ""))

for chain in probed:
    index = chain["index"]
    if index not in loads_seen:
        verdict(False, f"load_{index}", "no result from the bench")
        continue
    errors, first, count = loads_seen[index]
    verdict(errors == 0 and count == len(chain["flops"]), f"load_{index}",
            f"{count} flops probed at their described positions in the last {LOAD_PROBES} shifts, {errors} probes wrong" +
            (f", first at position {first}" if errors else ""))

print(f"check_scan_flush: {time.time() - started:.0f} s")
finish()
