#!/usr/bin/env python3
"""Scan shift simulation of a netlist: every chain must return its input, delayed and inverted per stage."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM_MODELS = [os.path.join(ROOT, "rtl", "models", name) for name in ("fakeram_256x128.sv", "fakeram7_64x256.sv")]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
PARTITIONS = {"spe_lane": 4, "spe_eigen": 1}
CLOCKS = ("clk", "hclk")
RESETS = ("rst_n", "hresetn")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_netlist(name):
    if not os.path.isfile(name):
        fail(f"no netlist {name}")
    with open(name) as handle:
        return handle.read()


def module_ports(text, module):
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {module} not found in its netlist")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        size = 1
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    return ports


def instances(text):
    found = []
    for statement in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", text, re.M | re.S):
        if statement.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            found.append(statement.groups())
    return found


def cell_types(text):
    types = {}
    for kind, name, body in instances(text):
        types.setdefault(kind, []).append(body.strip())
    return types


# Hierarchical paths of the clock gates, through the partition instances at the top
def clock_gates(texts, level):
    paths = []
    for kind, name, body in instances(texts[level]):
        if kind.startswith("ICG"):
            paths.append(name + " ")
        elif kind in PARTITIONS and kind in texts:
            paths += [f"{name} .{inner}" if name.startswith("\\") else f"{name}.{inner}" for inner in clock_gates(texts, kind)]
    return paths


def output_pins(files):
    outputs = {}
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)\bendmodule\b", text, re.M | re.S):
            outputs[module] = set(re.findall(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]+\]\s*)?(\w+)", body))
    return outputs


# A port bit driven twice resolves to X, which is how a leftover tie shows in the simulation.
def port_drivers(text, port, outputs):
    drivers = []
    pattern = re.compile(rf"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for kind, name, body in pattern.findall(text):
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if net.strip() == port and pin in outputs.get(kind, ()):
                drivers.append(f"{kind} {name} ({pin})")
    if re.search(rf"^\s*assign\s+{re.escape(port)}\s*=", text, re.M):
        drivers.append("assign")
    return drivers


def defined_modules(files):
    modules = set()
    for name in files:
        with open(name) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return modules


# Every cell must have a model. Taps and fillers have no pins and get empty modules here.
def check_models(netlists, model_files, work):
    known = defined_modules(model_files)
    physical = set()
    for text in netlists.values():
        for kind, connections in cell_types(text).items():
            if kind in known:
                continue
            if PHYSICAL_CELLS.match(kind) and not any(connections):
                physical.add(kind)
                continue
            fail(f"no simulation model for cell {kind}")
    empty = os.path.join(work, "cells_physical.v")
    with open(empty, "w") as handle:
        for kind in sorted(physical):
            handle.write(f"module {kind} ();\nendmodule\n\n")
    return empty


# Lines like "chain 2 on clk: 1634 flops, first ..., last ..."
def chain_lengths(report):
    if not os.path.isfile(report):
        fail(f"no chain report {report}")
    lengths = {}
    with open(report) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+) on (\w+): (\d+) flops, first \S+, last \S+$", line.strip())
            if not match:
                fail(f"unparsed line in {report}: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        fail(f"no chains in {report}")
    return lengths


# At the top, chains 0 to 15 run through the lanes (four each, in instance order) and 16 to 19
# through the eigen partition, as the top's RTL connects them.
def expected_chains(level, reports):
    if level != "spe_top":
        return chain_lengths(reports[level])
    own = chain_lengths(reports["spe_top"])
    lane = chain_lengths(reports["spe_lane"])
    eigen = chain_lengths(reports["spe_eigen"])
    expected = {}
    for instance in range(4):
        for chain in range(4):
            expected[4 * instance + chain] = lane[chain]
    for chain in range(4):
        expected[16 + chain] = eigen[chain]
    for chain, length in own.items():
        if chain in expected:
            fail(f"top chain {chain} is also a partition chain")
        expected[chain] = length
    return expected


def write_bench(work, level, ports, width, cycles, patterns, gates):
    with open(os.path.join(work, "scan_in.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in RESETS:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({size}'d0)")
        else:
            connections.append(f".{name}()")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;

  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in = '0;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {level} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // Every clock gate must pass every edge after the first, which may still see its latch unknown.
  integer gate_edges [0:{max(len(gates), 1) - 1}];
  reg counting = 1'b0;
{"".join(f"  always @(posedge dut.{gate}.GCLK) if (counting && dut.{gate}.GCLK === 1'b1) gate_edges[{index}] = gate_edges[{index}] + 1;{chr(10)}" for index, gate in enumerate(gates))}
  // Inputs change after the falling edge and the outputs are read just before the rising one.
  initial begin
    for (cycle = 0; cycle < {len(gates)}; cycle = cycle + 1) gate_edges[cycle] = 0;
    $readmemb("scan_in.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
      counting = 1'b1;
    end
    for (cycle = 0; cycle < {len(gates)}; cycle = cycle + 1) $display("GATE %0d %0d", cycle, gate_edges[cycle]);
    $display("SHIFT END");
    $finish;
  end

endmodule
""")
    return bench


# Icarus, because a two-state simulator resolves a port with two drivers to one of them and passes.
def simulate(work, sources):
    log = os.path.join(work, "simulation.log")
    build = ["iverilog", "-g2012", "-o", os.path.join(work, "scan_shift.vvp"), "-s", "scan_shift_tb"] + sources
    run = ["vvp", "-n", "scan_shift.vvp"]
    start = time.time()
    result = subprocess.run(build, capture_output=True, text=True, cwd=work)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        fail(f"iverilog could not build the bench (see {work}/build.log)")
    built = time.time()
    result = subprocess.run(run, capture_output=True, text=True, cwd=work)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"simulation ended with code {result.returncode} (see {log})")
    print(f"scan shift: built in {built - start:.0f} s, simulated in {time.time() - built:.0f} s")
    return result.stdout


def read_trace(output, width, cycles, gate_count):
    inputs = []
    outputs = []
    gate_edges = []
    ended = False
    for line in output.splitlines():
        if line.startswith("GATE "):
            fields = line.split()
            if len(fields) != 3 or int(fields[1]) != len(gate_edges):
                fail(f"unparsed simulation line: {line}")
            gate_edges.append(int(fields[2]))
        elif line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or int(fields[1]) != len(inputs) or len(fields[2]) != width or len(fields[3]) != width:
                fail(f"unparsed simulation line: {line}")
            inputs.append(fields[2][::-1])
            outputs.append(fields[3][::-1])
    if not ended or len(inputs) != cycles or len(gate_edges) != gate_count:
        fail(f"simulation stopped after {len(inputs)} of {cycles} cycles")
    return inputs, outputs, gate_edges


def matches(inputs, outputs, source, sink, delay, invert, start):
    for cycle in range(start, len(outputs)):
        expected = inputs[cycle - delay][source]
        if invert:
            expected = "1" if expected == "0" else "0"
        if outputs[cycle][sink] != expected:
            return False
    return True


# Where a chain fails, look for the input and delay that its output does follow.
def diagnose(inputs, outputs, chain, width, compared, start):
    values = set(outputs[cycle][chain] for cycle in range(start, len(outputs)))
    if values - {"0", "1"}:
        return f"output carries {'/'.join(sorted(values))}"
    for delay in range(len(outputs) - compared + 1):
        for source in range(width):
            for invert in (False, True):
                if matches(inputs, outputs[:delay + compared], source, chain, delay, invert, delay):
                    return f"output follows scan_in[{source}] after {delay} stages{' inverted' if invert else ''}"
    return "output follows no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("spe_lane", "spe_eigen", "spe_top"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--eigen-netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's chain report in place of BUILD/LEVEL/reports/scan_chains.txt")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Netlists
    netlists = {arguments.level: os.path.abspath(arguments.netlist)}
    if arguments.level == "spe_top":
        if not arguments.lane_netlist or not arguments.eigen_netlist:
            fail("the top needs the lane and eigen netlists")
        netlists["spe_lane"] = os.path.abspath(arguments.lane_netlist)
        netlists["spe_eigen"] = os.path.abspath(arguments.eigen_netlist)
    texts = {level: read_netlist(name) for level, name in netlists.items()}
    for level, text in texts.items():
        if not re.search(rf"^\s*module\s+{level}\b", text, re.M):
            fail(f"{netlists[level]} does not define {level}")
    if arguments.level == "spe_top":
        instances = cell_types(texts["spe_top"])
        for partition, count in PARTITIONS.items():
            if len(instances.get(partition, [])) != count:
                fail(f"the top netlist has {len(instances.get(partition, []))} instances of {partition}, not {count}")

    # Cell models
    models = os.path.join(work, "models")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "scan", "cell_models.py"), "--out", models])
    if result.returncode != 0:
        fail("cell models not written")
    model_files = [os.path.join(models, "cells_liberty.v"), os.path.join(models, "cells_clock_gate.v")] + SRAM_MODELS
    physical = check_models(texts, model_files + list(netlists.values()), work)

    # Chains
    reports = {level: os.path.join(arguments.build, level, "reports", "scan_chains.txt") for level in ("spe_lane", "spe_eigen", "spe_top")}
    for item in arguments.chains:
        level, _, report = item.partition("=")
        if level not in reports or not report:
            fail(f"--chains {item}: give LEVEL=REPORT with LEVEL one of {sorted(reports)}")
        reports[level] = report
    expected = expected_chains(arguments.level, reports)
    ports = module_ports(texts[arguments.level], arguments.level)
    width = ports.get("scan_in", (None, 0))[1]
    if ports.get("scan_out", (None, 0))[1] != width or width == 0:
        fail("scan_in and scan_out missing or of different widths")
    if sorted(expected) != list(range(width)):
        fail(f"the chain report names chains {sorted(expected)}, the netlist has {width} scan pins")

    # Each chain gets 256 bits in runs of 1 to 32 and then a constant fill that pushes them out. They
    # are the bits compared, and the quiet fill keeps the logic behind the flops from toggling.
    longest = max(expected.values())
    compared = 256
    cycles = longest + compared
    patterns = []
    generator = random.Random(1)
    for chain in range(width):
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < compared:
            bits += [value] * generator.randint(1, 32)
            value = 1 - value
        patterns.append(bits[:compared] + [bits[compared - 1]] * longest)

    gates = clock_gates(texts, arguments.level)
    bench = write_bench(work, arguments.level, ports, width, cycles, patterns, gates)

    sources = model_files + [physical] + list(netlists.values()) + [bench]
    output = simulate(work, sources)
    inputs, outputs, gate_edges = read_trace(output, width, cycles, len(gates))

    failures = 0
    outputs_of = output_pins(model_files + list(netlists.values()))
    for chain in range(width):
        length = expected[chain]
        if matches(inputs, outputs, chain, chain, length, length % 2 == 1, length):
            status = "pass"
        else:
            status = "FAIL, " + diagnose(inputs, outputs, chain, width, compared, length)
            drivers = port_drivers(texts[arguments.level], f"scan_out[{chain}]", outputs_of)
            if len(drivers) != 1:
                status += f"; scan_out[{chain}] has {len(drivers)} drivers: {', '.join(drivers)}"
            failures += 1
        print(f"chain {chain}: {length} flops, {cycles - length} bits compared, {status}")
    closed = [(gate.strip(), edges) for gate, edges in zip(gates, gate_edges) if edges != cycles - 1]
    for gate, edges in closed[:10]:
        print(f"clock gate {gate} passed {edges} of {cycles - 1} edges")
    print(f"clock gates: {len(gates) - len(closed)} of {len(gates)} passed every edge")
    if failures or closed:
        fail(f"{failures} of {width} chains and {len(closed)} of {len(gates)} clock gates of {arguments.level} wrong")
    print(f"SCAN SHIFT PASS: {arguments.level}, {width} chains, {len(gates)} clock gates, {cycles} shift cycles")


if __name__ == "__main__":
    main()
