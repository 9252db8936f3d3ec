#!/usr/bin/env python3
"""Find the logic that a resynthesized netlist changes and write it as a netlist edit.

    eco_cones.py OLD.v NEW.v --lef LEF... --liberty LIB... --layout LAYOUT.v --edit EDIT.tcl --report REPORT.json
    eco_cones.py LAYOUT.v NEW.v --lef LEF... --liberty LIB... --check [--ignore PORT...]
"""
import argparse
import fnmatch
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(100000)

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}
ABC = os.environ.get("ABC", "yosys-abc")
ABC_TIMEOUT_S = int(os.environ.get("ECO_PROOF_TIMEOUT_S", "3600"))


def bare(name):
    return name[1:] if name.startswith("\\") else name


def lef_pins(paths):
    """Pin directions of every cell and macro, {master: {pin: direction}}."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def liberty_functions(paths):
    """Output functions of every combinational cell, {master: {pin: Python expression}}."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if found and cell and pin:
                    expression = found.group(1)
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


class Netlist:
    def __init__(self, path, pins):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        if re.search(r"^\s*assign\b", text, re.M):
            sys.exit(f"eco_cones: {path} has assign statements, which this reader does not take")
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for direction, width, names in re.findall(
                r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = bare(name.strip())
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        body = text.split(";", 1)[1]
        instance = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.M | re.S)
        for master, name, connections in instance.findall(body):
            if master in {"input", "output", "inout", "wire", "assign", "module", "endmodule"}:
                continue
            if master not in pins:
                sys.exit(f"eco_cones: {path}: no LEF view of {master} ({bare(name)})")
            name = bare(name)
            pin_nets = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [item.strip() for item in net.strip("{} ").split(",")]
                    for index, item in enumerate(reversed(bits)):
                        pin_nets[f"{pin}[{index}]"] = self.bit(item)
                elif net:
                    pin_nets[pin] = self.bit(net)
            self.cells[name] = (master, pin_nets)
            for pin, net in pin_nets.items():
                direction = pins[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = {name for name, (master, pin_nets) in self.cells.items()
                           if CLOCK_PINS & set(pins[master])}
        self.pins = pins

    @staticmethod
    def bit(expression):
        expression = expression.strip()
        constant = re.fullmatch(r"1'[bh]([01])", expression)
        if constant:
            return "const" + constant.group(1)
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression

    def combinational(self, net):
        return net in self.driver and self.driver[net][0] not in self.sequential

    def end_nets(self, skip_scan=False):
        """{(instance or '', pin or port): net} of every cone's end."""
        found = {}
        for name in self.sequential:
            master, pin_nets = self.cells[name]
            for pin, net in pin_nets.items():
                if self.pins[master][pin] == "output" or pin in CLOCK_PINS:
                    continue
                if skip_scan and pin in SCAN_PINS and master.startswith("SDF"):
                    continue
                found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("", port)] = port
        return found

    def clock_source(self, net):
        """The clock gate output or port that a clock net comes from, through buffers."""
        for _ in range(64):
            if net in self.driver:
                name, pin = self.driver[net]
                if name in self.sequential:
                    return ["pin", name, pin]
                master, pin_nets = self.cells[name]
                inputs = [input_net for input_pin, input_net in pin_nets.items()
                          if self.pins[master][input_pin] != "output"]
                if len(inputs) != 1:
                    sys.exit(f"eco_cones: clock net {net} comes from the gate {name}")
                net = inputs[0]
            elif self.ports.get(net) == "input":
                return ["port", net]
            else:
                break
        sys.exit(f"eco_cones: clock net {net} has no source")


class Prover:
    """Both netlists in one AIG, cut at registers, macros and ports, swept by SAT.

    Register and macro outputs and input ports are shared inputs, named alike in both
    netlists. ABC's SAT sweeping (&fraig) merges every pair of nodes that it proves equal
    and leaves apart any pair that it refutes or cannot decide, so two nets are taken as
    equal only when they end on the same literal.
    """

    def __init__(self, functions, pins):
        self.functions = functions
        self.pins = pins
        self.tables = {}
        self.names = {}
        self.lines = []
        self.inputs = []
        self.outputs = []
        self.done = set()

    def node(self, key):
        if key not in self.names:
            self.names[key] = f"x{len(self.names)}"
        return self.names[key]

    def table(self, master, pin):
        """Input pins and the rows of the on-set of one cell output."""
        if (master, pin) not in self.tables:
            if pin not in self.functions.get(master, {}):
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            inputs = sorted(name for name, direction in self.pins[master].items()
                            if direction != "output" and re.search(rf"\b{name}\b", self.functions[master][pin]))
            expression = compile(self.functions[master][pin], master, "eval")
            rows = []
            for value in range(1 << len(inputs)):
                names = {name: (value >> index) & 1 for index, name in enumerate(inputs)}
                names["MASK"] = 1
                if eval(expression, {}, names) & 1:
                    rows.append("".join(str((value >> index) & 1) for index in range(len(inputs))))
            self.tables[(master, pin)] = (inputs, rows)
        return self.tables[(master, pin)]

    def net(self, netlist, tag, net):
        """The AIG node of a net, with the logic that drives it."""
        if net.startswith("const"):
            key = net
            if key not in self.done:
                self.done.add(key)
                self.lines.append(f".names {self.node(key)}\n" + ("1\n" if net.endswith("1") else ""))
            return self.node(key)
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if name in netlist.sequential:
                key = ("leaf", name, pin)
                if key not in self.done:
                    self.done.add(key)
                    self.inputs.append(self.node(key))
                return self.node(key)
            key = (tag, net)
            if key in self.done:
                return self.node(key)
            self.done.add(key)
            # Iterative walk, since cones can be thousands of gates deep
            stack = [(net, False)]
            while stack:
                current, expanded = stack.pop()
                cell, out_pin = netlist.driver[current]
                master, pin_nets = netlist.cells[cell]
                inputs, rows = self.table(master, out_pin)
                if not expanded:
                    stack.append((current, True))
                    for input_pin in inputs:
                        input_net = pin_nets.get(input_pin)
                        if input_net is None:
                            sys.exit(f"eco_cones: {cell}/{input_pin} is not connected")
                        if netlist.combinational(input_net) and (tag, input_net) not in self.done:
                            self.done.add((tag, input_net))
                            stack.append((input_net, False))
                    continue
                names = [self.net(netlist, tag, pin_nets[input_pin]) for input_pin in inputs]
                body = "".join(f"{row} 1\n" for row in rows) if names else ("1\n" if rows else "")
                self.lines.append(f".names {' '.join(names)} {self.node((tag, current))}\n{body}")
            return self.node(key)
        if netlist.ports.get(net) == "input":
            key = ("port", net)
        else:
            key = ("undriven", tag, net)
        if key not in self.done:
            self.done.add(key)
            self.inputs.append(self.node(key))
        return self.node(key)

    def output(self, netlist, tag, net):
        index = len(self.outputs)
        self.outputs.append((f"o{index}", self.net(netlist, tag, net)))
        return index

    def run(self, work):
        """The literal of every output after SAT sweeping."""
        blif = os.path.join(work, "miter.blif")
        aig = os.path.join(work, "swept.aig")
        with open(blif, "w") as handle:
            handle.write(".model miter\n.inputs " + " ".join(self.inputs) + "\n")
            handle.write(".outputs " + " ".join(name for name, _ in self.outputs) + "\n")
            handle.writelines(self.lines)
            for name, source in self.outputs:
                handle.write(f".names {source} {name}\n1 1\n")
            handle.write(".end\n")
        script = f"read_blif {blif}; strash; &get -n; &fraig -x; &write {aig}"
        try:
            result = subprocess.run([ABC, "-c", script], capture_output=True, text=True, timeout=ABC_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            sys.exit(f"eco_cones: the proof did not end in {ABC_TIMEOUT_S} s")
        with open(os.path.join(work, "abc.log"), "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(aig) or re.search(r"\berror\b", result.stdout, re.I):
            sys.exit(f"eco_cones: ABC failed ({result.returncode}), see {work}/abc.log")
        with open(aig, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig":
                sys.exit("eco_cones: ABC wrote no binary AIGER")
            _, inputs, latches, outputs, _ = map(int, header[1:6])
            if latches or outputs != len(self.outputs) or inputs != len(self.inputs):
                sys.exit(f"eco_cones: the swept AIG has {inputs} inputs, {latches} latches and {outputs} "
                         f"outputs against {len(self.inputs)} inputs and {len(self.outputs)} outputs")
            return [int(handle.readline()) for _ in range(outputs)]


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def register_kind(master):
    """A flop's clock edge, or any other register's cell without its threshold-voltage suffix:
    the timing ECO swaps the clock gates of late port registers to SLVT (lane-r12b)."""
    found = re.match(r"^(?:DFF|SDF)([HL])", master)
    return found.group(1) if found else re.sub(r"_ASAP7_75t_(?:R|L|SL)$", "", master)


def check(old, new, functions, pins, ignore, work):
    """Fail unless every cone end, register and clock of NEW is the same in OLD."""
    old_ends = old.end_nets(skip_scan=True)
    new_ends = new.end_nets()
    prover = Prover(functions, pins)
    pairs = []
    missing_ends = []
    for key in sorted(new_ends):
        if not key[0] and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in ignore):
            continue
        if key not in old_ends:
            missing_ends.append(key)
            continue
        pairs.append((key, prover.output(old, "old", old_ends[key]), prover.output(new, "new", new_ends[key])))
    literals = prover.run(work)
    differ = [key for key, first, second in pairs if literals[first] != literals[second]]
    missing = sorted(new.sequential - old.sequential)
    extra = sorted(old.sequential - new.sequential)
    retyped = sorted(name for name in new.sequential & old.sequential
                     if register_kind(new.cells[name][0]) != register_kind(old.cells[name][0]))
    clocks = []
    for name in sorted(new.sequential & old.sequential):
        for pin, net in new.cells[name][1].items():
            if pin in CLOCK_PINS and new.clock_source(net) != old.clock_source(old.cells[name][1].get(pin, "")):
                clocks.append((name, pin))
    print(f"eco_cones: {len(pairs) - len(differ)} of {len(pairs)} cone ends proved equal, {len(differ)} not, "
          f"{len(missing_ends)} missing; registers: {len(missing)} missing, {len(extra)} extra, "
          f"{len(retyped)} of another kind, {len(clocks)} on another clock")
    for key in (differ + missing_ends)[:20]:
        print(f"  cone end {key[0]}/{key[1]}" if key[0] else f"  output {key[1]}")
    for name in (missing + extra + retyped)[:20]:
        print(f"  register {name}")
    for name, pin in clocks[:20]:
        print(f"  clock of {name}/{pin}")
    return not (differ or missing_ends or missing or extra or retyped or clocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", help="netlist of the layout")
    parser.add_argument("--edit")
    parser.add_argument("--check", action="store_true",
                        help="only prove OLD, a layout's netlist, equal to NEW and fail on any difference")
    parser.add_argument("--ignore", nargs="*", default=[], help="ports that --check leaves out")
    parser.add_argument("--report")
    parser.add_argument("--work", help="folder for the proof's files (default: a temporary one)")
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    functions = liberty_functions(args.liberty)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    if set(old.ports) != set(new.ports):
        sys.exit("eco_cones: the netlists' ports differ: "
                 f"{sorted(set(old.ports) ^ set(new.ports))[:10]}")
    if args.work:
        os.makedirs(args.work, exist_ok=True)
        work = args.work
    else:
        work = tempfile.mkdtemp(prefix="eco_cones_")

    if args.check:
        sys.exit(0 if check(old, new, functions, pins, args.ignore, work) else 1)

    added = sorted(new.sequential - old.sequential)
    removed = sorted(old.sequential - new.sequential)
    retyped = sorted(name for name in new.sequential & old.sequential
                     if new.cells[name][0] != old.cells[name][0])
    if retyped:
        sys.exit(f"eco_cones: sequential cells change their cell: {retyped[:10]}")

    clocks = []
    for name in sorted(new.sequential):
        for pin, net in new.cells[name][1].items():
            if pin in CLOCK_PINS:
                source = new.clock_source(net)
                before = old.clock_source(old.cells[name][1][pin]) if name in old.cells else None
                if source != before:
                    clocks.append([name, pin, source])

    # One proof for every cone end, and for every net that the copy might take from the
    # layout instead: each combinational net of the new netlist, and each of the old one
    # that the layout still has under its name.
    with open(args.layout) as handle:
        layout_nets = {bare(name.strip()) for name in re.findall(
            r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(" + IDENTIFIER + r")", handle.read(), re.M)}
    old_ends = old.end_nets()
    new_ends = new.end_nets()
    prover = Prover(functions, pins)
    end_outputs = {}
    for key, net in sorted(new_ends.items()):
        if key in old_ends:
            end_outputs[key] = (prover.output(old, "old", old_ends[key]), prover.output(new, "new", net))
    old_outputs = {net: prover.output(old, "old", net) for net in sorted(old.driver)
                   if old.combinational(net) and net in layout_nets}
    new_outputs = {net: prover.output(new, "new", net) for net in sorted(new.driver) if new.combinational(net)}
    literals = prover.run(work)

    changed = [key for key in sorted(new_ends)
               if key not in end_outputs or literals[end_outputs[key][0]] != literals[end_outputs[key][1]]]
    undecided_ends = len(changed)

    # Copy the changed cones. A net of the copy that was proved equal to an old net that the
    # layout still has is taken from the layout, unless it is a constant. Cells and nets that
    # the copy makes get an eco_ prefix, because Yosys numbers both afresh in every run.
    old_by_literal = {}
    for net, index in old_outputs.items():
        if literals[index] > 1:
            old_by_literal.setdefault(literals[index], net)
    cells = {}
    nets = {}
    reused = set()
    fresh_names = {}

    def fresh(name):
        """A plain, unique name for a copied cell or net."""
        if name not in fresh_names:
            plain = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name)
            while plain in fresh_names.values():
                plain += "_"
            fresh_names[name] = plain
        return fresh_names[name]

    def net_key(net):
        if net in new_outputs and literals[new_outputs[net]] in old_by_literal:
            reused.add(net)
            return ["old", old_by_literal[literals[new_outputs[net]]]]
        if net.startswith("const"):
            cell = f"eco_tie{net[-1]}"
            if cell not in cells:
                cells[cell] = ("TIEHIx1_ASAP7_75t_R" if net[-1] == "1" else "TIELOx1_ASAP7_75t_R",
                               {"H" if net[-1] == "1" else "L": fresh("net " + net)})
                nets[fresh("net " + net)] = True
            return ["net", fresh("net " + net)]
        if net in new.driver:
            name, pin = new.driver[net]
            if name in new.sequential:
                if name in old.sequential:
                    return ["pin", name, pin]
                nets[fresh("net " + net)] = True
                return ["net", fresh("net " + net)]
            copy_cell(name)
            return ["net", fresh("net " + net)]
        if new.ports.get(net) == "input":
            return ["port", net]
        sys.exit(f"eco_cones: {net} has no driver in {args.new}")

    def copy_cell(name):
        copy = fresh("cell " + name)
        if copy in cells:
            return
        master, pin_nets = new.cells[name]
        cells[copy] = (master, {})
        for pin, net in pin_nets.items():
            if pins[master][pin] == "output":
                nets[fresh("net " + net)] = True
                cells[copy][1][pin] = fresh("net " + net)
            else:
                cells[copy][1][pin] = net_key(net)

    reconnect = []
    for name, pin in changed:
        if name:
            net = new.cells[name][1][pin]
        else:
            net = pin
            if net not in new.driver:
                sys.exit(f"eco_cones: output {pin} is not driven by a cell")
        reconnect.append([name, pin, net_key(net)])

    registers = []
    for name in added:
        master, pin_nets = new.cells[name]
        outputs = [[pin, fresh("net " + net)] for pin, net in pin_nets.items() if pins[master][pin] == "output"]
        registers.append([name, master, outputs])
        for pin, net in outputs:
            nets[net] = True

    with open(args.edit, "w") as handle:
        handle.write(f"# Generated by flow/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("set eco_registers {\n")
        for item in registers:
            handle.write(f"  {tcl(item)}\n")
        handle.write("}\nset eco_removed {\n")
        for name in removed:
            handle.write(f"  {tcl(name)}\n")
        handle.write("}\nset eco_nets {\n")
        for net in sorted(nets):
            handle.write(f"  {tcl(net)}\n")
        handle.write("}\nset eco_cells {\n")
        for name, (master, connections) in sorted(cells.items()):
            pairs = []
            for pin, key in sorted(connections.items()):
                pairs.extend([pin, key if isinstance(key, list) else ["net", key]])
            handle.write(f"  {tcl([name, master, pairs])}\n")
        handle.write("}\nset eco_reconnect {\n")
        for item in reconnect:
            handle.write(f"  {tcl(item)}\n")
        handle.write("}\nset eco_clocks {\n")
        for item in clocks:
            handle.write(f"  {tcl(item)}\n")
        handle.write("}\n")

    by_module = defaultdict(int)
    for name, pin in changed:
        by_module[(name or pin).split(".")[0].split("[")[0]] += 1
    report = {
        "old_cells": len(old.cells), "new_cells": len(new.cells),
        "endpoints": len(new_ends), "proved_equal": len(new_ends) - undecided_ends,
        "changed_endpoints": len(changed),
        "registers_added": len(added), "registers_removed": len(removed),
        "clock_pins_changed": len(clocks), "cells_copied": len(cells), "nets_copied": len(nets),
        "nets_reused": len(reused),
        "changed_by_prefix": dict(sorted(by_module.items())),
        "removed": removed[:50],
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(json.dumps({key: value for key, value in report.items() if key != "removed"}, indent=1))


if __name__ == "__main__":
    main()
