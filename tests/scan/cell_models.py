#!/usr/bin/env python3
"""Functional Verilog models of the ASAP7 cells, written from the platform's Liberty files."""

import argparse
import gzip
import os
import re
import subprocess
import sys

VT_FLAVORS = ("LVT", "RVT", "SLVT")
GROUPS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))


def liberty_files(flow_home):
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in VT_FLAVORS:
        for group, date in GROUPS:
            files.append(os.path.join(library, f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib.gz"))
        files.append(os.path.join(library, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("cell models: missing Liberty files: " + " ".join(missing))
    return files


def read_text(name):
    opener = gzip.open if name.endswith(".gz") else open
    with opener(name, "rt") as handle:
        return handle.read()


# Yosys turns no statetable into a model, so the clock gates are written here. Each one must be
# the kit's positive-edge precontrol gate with the usual pins, or the model would be wrong.
def clock_gate_models(files):
    models = []
    for name in files:
        text = read_text(name)
        for match in re.finditer(r"cell\s*\(\s*(ICG\w+)\s*\)\s*\{", text):
            cell = match.group(1)
            body = text[match.end():match.end() + 60000]
            body = body[:body.find("\n  cell (")] if "\n  cell (" in body else body
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*(\w+)", body)
            pins = set(re.findall(r"\bpin\s*\(\s*(\w+)\s*\)", body))
            if not kind or kind.group(1) != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= pins:
                sys.exit(f"cell models: {cell} is not a latch_posedge_precontrol gate with CLK, ENA, SE and GCLK")
            models.append(f"""module {cell} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
""")
    if not models:
        sys.exit("cell models: no clock gate found in the Liberty files")
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    files = liberty_files(arguments.flow_home)

    # Liberty functions and flop groups
    liberty_models = os.path.join(arguments.out, "cells_liberty.v")
    script = " ".join(f"read_liberty -ignore_miss_func {name};" for name in files)
    script += f" opt_merge; opt_clean; write_verilog -noattr {liberty_models}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(liberty_models):
        sys.exit("cell models: yosys failed\n" + result.stdout + result.stderr)

    # Clock gates
    with open(os.path.join(arguments.out, "cells_clock_gate.v"), "w") as handle:
        handle.write("\n".join(clock_gate_models(files)))

    print(f"cell models: {arguments.out}")


if __name__ == "__main__":
    main()
