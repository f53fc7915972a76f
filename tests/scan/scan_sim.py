#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
MARGIN_CYCLES = 256

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_NAME = re.compile(r"^([A-Z]+)[A-Za-z0-9]*_ASAP7_75t_(SL|L|R)$")


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = 1 if low >= high else -1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_lef_directions(paths):
    directions = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = directions.setdefault(words[1], {})
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


# Read one net expression into bit names, most significant first
def expression_bits(module, words):
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in "{},":
            position += 1
        elif word.startswith("\\"):
            bits.append(word)
            position += 1
        elif "'" in word:
            bits.append("constant")
            position += 1
        elif position + 3 < len(words) and words[position + 1] == "[" and words[position + 3] == "]":
            bits.append(f"{word}[{words[position + 2]}]")
            position += 4
        else:
            bits.extend(module.port_bits(word))
            position += 1
    return bits


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def read_netlist(path, modules):
    words = tokens_of(path)
    module = None
    body = []
    for word in words:
        if word == "module":
            body = []
            module = True
        elif word == "endmodule":
            statements = list(split_statements(body))
            module = Module(statements[0][0])
            modules[module.name] = module
            for statement in statements[1:]:
                read_statement(module, statement)
            module = None
        elif module:
            body.append(word)


def read_statement(module, words):
    if not words:
        return
    if words[0] in ("input", "output", "inout", "wire"):
        kind = words[0]
        position = 1
        span = None
        if words[position] == "[":
            span = (int(words[position + 1]), int(words[position + 3]))
            position += 5
        for name in words[position:]:
            if name == ",":
                continue
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
                if kind == "input":
                    for bit in module.port_bits(name):
                        module.drivers.setdefault(bit, []).append(("port", bit))
        return
    if words[0] == "assign":
        equals = words.index("=")
        target = expression_bits(module, words[1:equals])
        source = expression_bits(module, words[equals + 1:])
        for target_bit, source_bit in zip(target, source):
            module.drivers.setdefault(target_bit, []).append(("assign", source_bit))
        return
    master, name = words[0], words[1]
    connections = {}
    position = 3
    while position < len(words):
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = expression_bits(module, words[position + 3:end])
            position = end + 1
        else:
            position += 1
    module.instances[name] = (master, connections)


# Index each net's drivers once every module has been read
def index_drivers(modules, directions):
    unknown = set()
    for module in modules.values():
        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                if master in modules:
                    submodule = modules[master]
                    output = submodule.ports.get(pin) == "output"
                    pin_bits = submodule.port_bits(pin)
                else:
                    direction = directions.get(master, {}).get(pin) or directions.get(master, {}).get(f"{pin}[0]")
                    if direction is None:
                        unknown.add(master)
                        continue
                    output = direction == "OUTPUT"
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if not output:
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    module.drivers.setdefault(net, []).append(("instance", name, pin_bit))
    return unknown


# Follow one chain back from its scan_out bit to a scan_in bit
def trace(modules, reports, module, output_bit):
    flops = 0
    own_flops = 0
    inversions = 0
    inner_expected = 0
    net = output_bit
    seen = set()
    while True:
        if net in seen:
            raise Broken(f"{module.name}: loop at net {net}")
        seen.add(net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            names = ", ".join(describe(module, driver) for driver in drivers) or "nothing"
            raise Broken(f"{module.name}: net {net} has {len(drivers)} drivers ({names})")
        driver = drivers[0]
        if driver[0] == "port":
            if not driver[1].startswith("scan_in["):
                raise Broken(f"{module.name}: chain starts at port {driver[1]}")
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, name, pin = driver
        master, connections = module.instances[name]
        if master in modules:
            inner = trace(modules, reports, modules[master], pin)
            flops += inner["flops"]
            inversions += inner["inversions"]
            inner_expected += inner["expected"]
            net = connections_bit(modules[master], connections, inner["source"])
            continue
        match = CELL_NAME.match(master)
        kind = match.group(1) if match else master
        if kind in ("BUF", "HB", "INV"):
            pin = "A"
            inversions += kind == "INV"
        elif kind == "SDFH":
            pin = "SI"
            flops += 1
            own_flops += 1
        else:
            raise Broken(f"{module.name}: net {net} is driven by {master} {name}")
        bits = connections.get(pin, [])
        if not bits or bits[0] == "constant":
            raise Broken(f"{module.name}: pin {pin} of {master} {name} is open or tied")
        net = bits[0]
    source = driver[1]
    index = int(re.search(r"\[(\d+)\]", output_bit).group(1))
    expected = reports.get(module.name, {}).get(index, own_flops + inner_expected)
    return {"flops": flops, "inversions": inversions, "expected": expected, "source": source}


def connections_bit(submodule, connections, port_bit):
    name = port_bit.split("[")[0]
    bits = connections.get(name)
    if bits is None:
        raise Broken(f"{submodule.name} port {port_bit} is not connected")
    pin_bits = submodule.port_bits(name)
    return bits[pin_bits.index(port_bit)]


def describe(module, driver):
    if driver[0] == "instance":
        return f"{module.instances[driver[1]][0]} {driver[1]}"
    return f"{driver[0]} {driver[1]}"


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) domain (\S+) length (\d+)", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        stop(f"{path} lists no chains")
    return lengths


def stop(message):
    print(f"scan: {message}")
    print("SCAN FAIL", flush=True)
    sys.exit(1)


def run(label, command, log):
    print(f"scan: {label}", flush=True)
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as process:
        lines = []
        for line in process.stdout:
            lines.append(line)
            if line.startswith("scan:"):
                sys.stdout.write(line)
                sys.stdout.flush()
        process.wait()
    with open(log, "w") as handle:
        handle.writelines(lines)
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", default=[])
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    # Read the netlists and the cells' pin directions
    if not os.path.isdir(KIT):
        stop(f"no kit at {KIT}, FLOW_HOME must name the flow folder")
    modules = {}
    for path in arguments.netlist:
        print(f"scan: reading {path}", flush=True)
        read_netlist(path, modules)
    lefs = sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(KIT, "lef", "fakeregfile_*.lef")))
    directions = read_lef_directions(lefs)
    unknown = index_drivers(modules, directions)
    if unknown:
        stop(f"no pin directions for {' '.join(sorted(unknown))}")
    top = modules.get(arguments.level)
    if top is None:
        stop(f"no module {arguments.level} in the netlists")

    # Read the flow's chain reports
    reports = {}
    for entry in arguments.report:
        module, path = entry.split("=", 1)
        if os.path.exists(path):
            print(f"scan: chain lengths of {module} from {path}", flush=True)
            reports[module] = read_report(path)
        else:
            print(f"scan: no chain report {path}, lengths of {module} come from the netlist", flush=True)

    # Trace every chain and derive its polarity
    chains = []
    print("scan: chain  length  traced  polarity   source", flush=True)
    for output_bit in reversed(top.port_bits("scan_out")):
        index = int(re.search(r"\[(\d+)\]", output_bit).group(1))
        try:
            found = trace(modules, reports, top, output_bit)
            polarity = (found["flops"] + found["inversions"]) % 2
            if found["source"] != f"scan_in[{index}]":
                raise Broken(f"{output_bit} is fed from {found['source']}")
            if found["flops"] != found["expected"]:
                failures.append(f"chain {index} has {found['flops']} flops in the netlist, {found['expected']} in the report")
            chains.append((index, found["expected"], polarity))
            state = "inverted" if polarity else "true"
            print(f"scan: {index:5d}  {found['expected']:6d}  {found['flops']:6d}  {state:9s}  {found['source']}", flush=True)
        except Broken as problem:
            failures.append(f"chain {index} is broken: {problem}")
            expected = reports.get(top.name, {}).get(index, 0)
            chains.append((index, expected, 2))
            print(f"scan: {index:5d}  {expected:6d}  broken  unknown    {problem}", flush=True)
    chains.sort()

    # Write the chain table for the bench
    table = os.path.join(arguments.work, "chains.hex")
    with open(table, "w") as handle:
        for _, length, polarity in chains:
            handle.write(f"{polarity:02x}{length:04x}\n")
    cycles = max(length for _, length, _ in chains) + MARGIN_CYCLES

    # Build cell models from Liberty for each threshold in use
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    used = sorted({match.group(2) for match in map(CELL_NAME.match, masters) if match})
    libraries = []
    for threshold in used:
        for family in LIBRARY_FAMILIES:
            libraries += glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_{family}_{THRESHOLDS[threshold]}_TT_nldm_*.lib*"))
    cell_models = os.path.join(arguments.work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in sorted(libraries))
    status, _ = run(f"building cell models from {len(libraries)} Liberty files", ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cell_models}"], os.path.join(arguments.work, "yosys.log"))
    if status:
        stop("cell models from Liberty could not be built")

    # Model the clock gates, which read_liberty leaves out. The latch is open while the clock is low.
    gate_models = os.path.join(arguments.work, "clock_gates.v")
    with open(gate_models, "w") as handle:
        for master in sorted(masters):
            match = CELL_NAME.match(master)
            if match and match.group(1) == "ICG":
                handle.write(f"module {master} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n  reg enabled;\n")
                handle.write("  always_latch if (!CLK) enabled = ENA | SE;\n  assign GCLK = CLK & enabled;\nendmodule\n\n")

    # Compile the bench with the netlists and models
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(os.path.dirname(here))
    executable = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", executable, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}"]
    if arguments.level == "zipper_decoder":
        command.append("-DSCAN_TOP")
    command += [os.path.join(here, "scan_shift_tb.sv")] + arguments.netlist + [cell_models, gate_models]
    command += sorted(glob.glob(os.path.join(root, "tb", "macros", "fakeregfile_*.sv")))
    status, lines = run("compiling the bench with Icarus", command, os.path.join(arguments.work, "compile.log"))
    problems = [line for line in lines if re.search(r": (error|sorry):", line)]
    if status or problems:
        sys.stdout.writelines(problems[:20])
        stop("the bench does not compile cleanly")

    # Shift every chain
    status, lines = run("simulating", ["timeout", "1800", "vvp", "-n", executable, f"+chains={table}"], os.path.join(arguments.work, "simulation.log"))
    if status or not any(line.startswith("scan: simulation PASS") for line in lines):
        failures.append("the shift simulation failed")

    # Verdict
    for failure in failures:
        print(f"scan: {failure}")
    print(f"scan: {len(chains)} chains, {cycles} shift cycles, {time.time() - started:.0f} s")
    print("SCAN FAIL" if failures else "SCAN PASS", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
