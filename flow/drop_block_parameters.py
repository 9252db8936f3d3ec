#!/usr/bin/env python3
"""Drop the parameter lists that Yosys leaves on black-box instances of hardened partitions.

OpenSTA cannot read a parameterized instance of a module it knows only from Liberty, and a
hardened partition takes no parameters anyway.
    drop_block_parameters.py NETLIST MODULE...
"""
import re
import sys

path, modules = sys.argv[1], sys.argv[2:]
with open(path) as handle:
    text = handle.read()
if modules:
    pattern = re.compile(r"^(\s*)(%s) #\(\n(?:\s*\..*\n)*?\s*\) " % "|".join(map(re.escape, modules)), re.M)
    text, count = pattern.subn(r"\1\2 ", text)
    print(f"drop_block_parameters: {count} instances of {' '.join(modules)}")
    with open(path, "w") as handle:
        handle.write(text)
