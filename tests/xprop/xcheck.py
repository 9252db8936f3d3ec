#!/usr/bin/env python3
"""Four-state (Icarus) simulation of the spe_top RTL that fails on an unknown control output."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODELS = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram7_64x256.sv", "tests/models/ICGx1_ASAP7_75t_R.sv"]
BENCH = "tests/xprop/spe_top_xcheck_tb.sv"
SAMPLES = re.compile(r"XCHECK SAMPLES clk=(\d+) hclk=(\d+) partition=(\d+) egress_valid=(\d+) read_completions=(\d+)$")

GENERATE_LOOP = re.compile(r"for \(genvar (\w+) = ([^;]+); \1 (<=?) ([^;]+); \1\+\+\) begin : (\w+)")
ENUM_TYPE = re.compile(r"typedef enum[^{]*\{([^}]*)\}\s*(\w+)\s*;", re.S)
ENUM_CHOICE = re.compile(r"\b(\w+)(\s*<?=\s*)([^;?]+\?\s*([A-Z]\w*)\s*:\s*([A-Z]\w*))\s*;")


# Icarus 13 rejects a genvar declared in its loop header when an instance's port expression uses
# it, so the loop runs on a module-level genvar and the body sees the old name as a localparam.
def hoist_genvars(text, name, notes):
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        variable, start, compare, limit, label = match.groups()
        loop_variable = f"{variable}_loop{count}"
        notes.append(f"{name}: genvar {variable} of {label} declared outside its loop")
        return (f"genvar {loop_variable};\n  for ({loop_variable} = {start}; {loop_variable} {compare} {limit}; "
                f"{loop_variable}++) begin : {label}\n    localparam int {variable} = {loop_variable};")

    return GENERATE_LOOP.sub(replace, text)


# Icarus types a conditional between two enum constants as a plain vector, so the assignment to
# the enum variable gets the cast that the language allows.
def cast_enum_choices(text, name, notes):
    members = {}
    for body, type_name in ENUM_TYPE.findall(text):
        for member in re.findall(r"\b([A-Z]\w*)\b", body):
            members[member] = type_name
    if not members:
        return text
    variables = {}
    for type_name in set(members.values()):
        for declaration in re.findall(rf"^\s*{type_name}\s+([\w\s,]+);", text, re.M):
            for variable in declaration.split(","):
                variables[variable.strip()] = type_name

    def replace(match):
        target, operator, expression, first, second = match.groups()
        type_name = variables.get(target)
        if type_name is None or members.get(first) != type_name or members.get(second) != type_name:
            return match.group(0)
        notes.append(f"{name}: {target} {operator.strip()} {type_name}'(...)")
        return f"{target}{operator}{type_name}'({expression});"

    return ENUM_CHOICE.sub(replace, text)


# Icarus leaves a variable that an always_comb block writes out of the block's sensitivity, even
# where another process drives other bits of it, so such a block keeps a stale value. It becomes
# always @*, which Icarus wakes on every bit read. Unlike always_comb it does not run at time 0,
# but the resets change its inputs in the first cycles.
def shared_comb_blocks(text, name, notes):
    edits = []
    for match in re.finditer(r"\balways_comb\b", text):
        first = text.index("begin", match.end())
        depth = 0
        for token in re.finditer(r"\b(begin|end)\b", text[first:]):
            depth += 1 if token.group(1) == "begin" else -1
            if depth == 0:
                last = first + token.end()
                break
        body = text[first:last]
        rest = text[:match.start()] + text[last:]
        shared = []
        for variable in sorted(set(re.findall(r"(\w+)\s*(?:\[[^\]]*\])+\s*=(?!=)", body))):
            if (re.search(rf"\b{variable}\s*(?:\[[^\]]*\])*\s*<=", rest) or re.search(rf"\bassign\s+{variable}\b", rest)
                    or re.search(rf"\b{variable}\s*\[[^\]]*\]\s*=(?!=)", rest)):
                shared.append(variable)
        if shared:
            line = text[:match.start()].count("\n") + 1
            notes.append(f"{name}: always_comb at line {line} shares {', '.join(shared)} and becomes always @*")
            edits.append(match.span())
    for start, end in reversed(edits):
        text = text[:start] + "always @*" + text[end:]
    return text


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def design_files(replacements):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = []
    for pattern in design["files"]:
        matched = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not matched:
            fail(f"design file pattern {pattern} matches nothing")
        files += matched
    names = {os.path.basename(name): name for name in files}
    for replacement in replacements:
        name = os.path.basename(replacement)
        if name not in names or not os.path.isfile(replacement):
            fail(f"{replacement} replaces no design file")
        files[files.index(names[name])] = os.path.abspath(replacement)
        print(f"xcheck: {name} taken from {replacement}")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "xcheck"))
    parser.add_argument("--replace", action="append", default=[])
    arguments = parser.parse_args()

    # Icarus copies of the design
    work = os.path.abspath(arguments.work)
    copies = os.path.join(work, "rtl")
    os.makedirs(copies, exist_ok=True)
    notes = []
    sources = []
    for source in design_files(arguments.replace):
        name = os.path.basename(source)
        with open(source) as handle:
            text = handle.read()
        text = shared_comb_blocks(text, name, notes)
        text = cast_enum_choices(hoist_genvars(text, name, notes), name, notes)
        sources.append(os.path.join(copies, name))
        with open(sources[-1], "w") as handle:
            handle.write(text)
    with open(os.path.join(work, "rewrites.txt"), "w") as handle:
        handle.write("\n".join(notes) + "\n")
    print(f"xcheck: {len(sources)} design files, {len(notes)} rewrites for Icarus (listed in {work}/rewrites.txt)")

    # build and run
    program = os.path.join(work, "xcheck.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "spe_top_xcheck_tb"] + sources +
                           [os.path.join(ROOT, name) for name in MODELS + [BENCH]], capture_output=True, text=True)
    with open(os.path.join(work, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join(line for line in build.stderr.splitlines() if "error" in line)[:3000])
        fail(f"iverilog could not build the bench (see {work}/build.log)")
    try:
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, cwd=work, timeout=600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after 600 s")
    output = run.stdout + run.stderr
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(output)
    print("\n".join(line for line in output.splitlines() if line.startswith("XCHECK")))

    samples = [SAMPLES.match(line.strip()) for line in output.splitlines()]
    samples = [match for match in samples if match]
    verdicts = [line.strip() for line in output.splitlines() if line.startswith(("XCHECK PASS", "XCHECK FAIL"))]
    if run.returncode != 0:
        fail(f"vvp ended with code {run.returncode}")
    if len(samples) != 1 or len(verdicts) != 1:
        fail("the bench printed no sample counts or no verdict")
    if min(int(value) for value in samples[0].groups()) == 0:
        fail("a group of outputs was never sampled")
    if verdicts[0] != "XCHECK PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
