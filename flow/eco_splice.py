#!/usr/bin/env python3
"""Give the nets that an ECO kept their routed wires back, from the DEF of the start.

    eco_splice.py START.def EDITED.def KEPT OUT.def

KEPT lists one net a line. Each of those nets takes its entry, connections and wiring, from
START.def, and every other net keeps its entry in EDITED.def.
"""
import re
import sys


def nets_section(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("eco_splice: no NETS section")
    return start.end(), end.start()


def entries(body):
    found = {}
    for entry in re.split(r"(?m)^(?=\s*- )", body):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            found[match.group(1)] = entry
    return found


def splice(start_path, edited_path, kept_path, out_path):
    with open(start_path) as handle:
        start_text = handle.read()
    with open(edited_path) as handle:
        edited_text = handle.read()
    with open(kept_path) as handle:
        kept = {line.strip() for line in handle if line.strip()}

    begin, end = nets_section(start_text)
    start_nets = entries(start_text[begin:end])
    begin, end = nets_section(edited_text)
    edited_body = edited_text[begin:end]
    pieces = re.split(r"(?m)^(?=\s*- )", edited_body)
    taken = 0
    for index, entry in enumerate(pieces):
        match = re.match(r"\s*- (\S+)", entry)
        if match and match.group(1) in kept:
            if match.group(1) not in start_nets:
                sys.exit(f"eco_splice: {match.group(1)} is not in {start_path}")
            pieces[index] = start_nets[match.group(1)]
            taken += 1
    if taken != len(kept):
        sys.exit(f"eco_splice: {len(kept) - taken} kept nets are missing from {edited_path}")
    with open(out_path, "w") as handle:
        handle.write(edited_text[:begin] + "".join(pieces) + edited_text[end:])
    print(f"eco_splice: {taken} nets take their wires from {start_path}", flush=True)


if __name__ == "__main__":
    splice(*sys.argv[1:5])
