#!/usr/bin/env python3
"""Find the logic that a resynthesized netlist changes and write it as a netlist edit.

    eco_cones.py OLD.v NEW.v --lef LEF... --edit EDIT.tcl --report REPORT.json

Both netlists are flat Yosys output of the same flow, so register, clock gate and macro
instances keep their names and every other cell and net is named afresh. The input cone
of each register, clock gate, macro and output port is compared by structure, up to the
sequential cells and input ports that bound it. A cone that differs, and every input of a
new register, is copied from NEW.v whole. EDIT.tcl holds the result as Tcl lists, which
flow/scripts/eco_gain.tcl applies to the layout database.
"""
import argparse
import fnmatch
import gzip
import hashlib
import random
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CLOCK_PINS = {"CLK", "clk"}
PATTERNS = 8192
BIASES = (0.5, 0.5, 1 / 8, 7 / 8, 1 / 32, 31 / 32, 0.0, 1.0)
RARE = 64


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
                    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = expression
    return functions


def leaf_patterns(leaf, width):
    """Random values of one register output or input, the same in every netlist.

    Uniform patterns alone missed changes behind wide conditions (a carry through many
    bits, a decode of many zeros), so the patterns come in blocks with a one in 2, 8 or
    32 and a zero in 8 or 32, and one block of all zeros and one of all ones.
    """
    generator = random.Random(leaf)
    block = width // len(BIASES)
    value = 0
    for index, bias in enumerate(BIASES):
        if bias == 0.5:
            bits = generator.getrandbits(block)
        else:
            bits = 0
            for bit in range(block):
                if generator.random() < bias:
                    bits |= 1 << bit
        value |= bits << (index * block)
    return value


class Netlist:
    def __init__(self, path, pins):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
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
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = {name for name, (master, pin_nets) in self.cells.items()
                           if CLOCK_PINS & set(pins[master])}
        self.pins = pins
        self.memo = {}

    @staticmethod
    def bit(expression):
        expression = expression.strip()
        constant = re.fullmatch(r"1'[bh]([01])", expression)
        if constant:
            return "const" + constant.group(1)
        if expression.startswith("\\"):
            return expression[1:].strip()
        return expression

    def signature(self, net):
        """Structure of the cone that drives a net, up to sequential cells and ports."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("const"):
            result = net
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pin_nets = self.cells[name]
            if name in self.sequential:
                result = f"seq:{name}/{pin}"
            else:
                inputs = sorted((input_pin, self.signature(input_net))
                                for input_pin, input_net in pin_nets.items()
                                if self.pins[master][input_pin] != "output")
                result = hashlib.sha1(repr((master, pin, inputs)).encode()).hexdigest()
        elif self.ports.get(net) == "input":
            result = f"port:{net}"
        else:
            result = f"undriven:{net}"
        self.memo[net] = result
        return result

    def value(self, net, functions, width):
        """Response of a net to random values at the registers and inputs, one bit a pattern."""
        if net in self.values:
            return self.values[net]
        mask = (1 << width) - 1
        if net.startswith("const"):
            result = mask if net.endswith("1") else 0
        elif net in self.driver and self.driver[net][0] not in self.sequential:
            name, pin = self.driver[net]
            master, pin_nets = self.cells[name]
            if pin not in functions.get(master, {}):
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            names = {input_pin: self.value(input_net, functions, width)
                     for input_pin, input_net in pin_nets.items() if self.pins[master][input_pin] != "output"}
            names["MASK"] = mask
            result = eval(functions[master][pin], {}, names) & mask
        else:
            leaf = f"{self.driver[net][0]}/{self.driver[net][1]}" if net in self.driver else net
            result = leaf_patterns(leaf, width)
        self.values[net] = result
        return result

    def responses(self, functions, width):
        """{(instance or '', pin or port): response} of every cone's end."""
        self.values = {}
        found = {}
        for name in self.sequential:
            master, pin_nets = self.cells[name]
            for pin, net in pin_nets.items():
                if self.pins[master][pin] == "output" or pin in CLOCK_PINS:
                    continue
                found[(name, pin)] = self.value(net, functions, width)
        for port, direction in self.ports.items():
            if direction == "output":
                found[("", port)] = self.value(port, functions, width)
        return found

    def endpoints(self):
        """{(instance or '', pin or port): signature} of every cone's end."""
        found = {}
        for name in self.sequential:
            master, pin_nets = self.cells[name]
            for pin, net in pin_nets.items():
                if self.pins[master][pin] == "output":
                    continue
                found[(name, pin)] = (master, self.signature(net))
        for port, direction in self.ports.items():
            if direction == "output":
                found[("", port)] = ("port", self.signature(port))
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


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layout", help="netlist of the layout")
    parser.add_argument("--edit")
    parser.add_argument("--check", action="store_true",
                        help="only compare OLD, a layout's netlist, with NEW and fail on any difference")
    parser.add_argument("--ignore", nargs="*", default=[], help="ports that --check leaves out")
    parser.add_argument("--report")
    args = parser.parse_args()

    pins = lef_pins(args.lef)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    if set(old.ports) != set(new.ports):
        sys.exit("eco_cones: the netlists' ports differ: "
                 f"{sorted(set(old.ports) ^ set(new.ports))[:10]}")

    # Cones are compared by their response to the same random values at the registers
    # and inputs, because ABC maps the whole lane at once and restructures unchanged logic
    # too. A cone that differs on any of the patterns has changed. Patterns prove nothing:
    # sign-off's equivalence check is the proof.
    functions = liberty_functions(args.liberty)
    old_ends = old.responses(functions, PATTERNS)
    new_ends = new.responses(functions, PATTERNS)
    if args.check:
        # Scan flops take the place of plain ones, and only the functional pins are compared.
        differ = sorted(key for key, response in new_ends.items() if old_ends.get(key) != response
                        and not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.ignore if not key[0]))
        missing = sorted(new.sequential - old.sequential)
        print(f"eco_cones: {len(new_ends) - len(differ)} of {len(new_ends)} cone ends agree, "
              f"{len(differ)} differ, {len(missing)} registers missing")
        for key in differ[:20] + [(name, "") for name in missing[:20]]:
            print(f"  {key[0]}/{key[1]}")
        sys.exit(1 if differ or missing else 0)

    added = sorted(new.sequential - old.sequential)
    removed = sorted(old.sequential - new.sequential)
    retyped = sorted(name for name in new.sequential & old.sequential
                     if new.cells[name][0] != old.cells[name][0])
    if retyped:
        sys.exit(f"eco_cones: sequential cells change their cell: {retyped[:10]}")

    changed = []
    clocks = []
    for name in sorted(new.sequential):
        for pin, net in new.cells[name][1].items():
            if pin in CLOCK_PINS:
                source = new.clock_source(net)
                before = old.clock_source(old.cells[name][1][pin]) if name in old.cells else None
                if source != before:
                    clocks.append([name, pin, source])
    for key, response in sorted(new_ends.items()):
        if old_ends.get(key) != response:
            changed.append(key)

    # Copy the changed cones. A net of the copy whose response equals that of an old net
    # that the layout still has is taken from the layout, unless the response is nearly
    # constant and so proves little. Cells and nets that the copy makes get an eco_ prefix,
    # because Yosys numbers both afresh in every run.
    with open(args.layout) as handle:
        layout_nets = {bare(name.strip()) for name in re.findall(
            r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(" + IDENTIFIER + r")", handle.read(), re.M)}
    old_by_response = {}
    for net, response in old.values.items():
        if net in old.driver and old.driver[net][0] not in old.sequential and net in layout_nets:
            ones = bin(response).count("1")
            if RARE <= ones <= PATTERNS - RARE:
                old_by_response.setdefault(response, net)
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
        if net in new.driver and new.driver[net][0] not in new.sequential and \
                new.values.get(net) in old_by_response:
            reused.add(net)
            return ["old", old_by_response[new.values[net]]]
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
        "endpoints": len(new_ends), "changed_endpoints": len(changed),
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
