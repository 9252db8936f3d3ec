#!/usr/bin/env python3
"""Proves that surviving mutants change nothing that the rest of the design uses.

Each proof builds a miter of the original module and a copy with the change
written in, and runs SymbiYosys on it. Every equivalence proof has a control:
a nearby change that does alter the outputs, which must give a
counterexample, so that a proof that holds for a vacuous reason is caught.
The output store proves by PDR. The selection, whose order register has no
reset, takes k-induction over more than one whole selection (64 cycles).
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
HERE = pathlib.Path(__file__).resolve().parent

PROJECTION = ["rtl/lane/spe_lane_project.sv", "rtl/lane/spe_lane_cmac.sv",
              "rtl/lane/spe_lane_partial_product.sv"]

PDR = ("abc pdr", None)
INDUCTION = ("smtbmc yices", 72)

# name: source, module, text replaced, replacement, miter, other sources, expected result, engine
PROOFS = {
    # so-lane-r8 mutant 22: a beat is marked full early in a projection
    "output_beat_full": (
        "rtl/lane/spe_lane_output.sv", "spe_lane_output",
        "if (element_valid & (element_index == {2'(beat), 2'd3})) begin",
        "if (~element_valid & (element_index == {2'(beat), 2'd3})) begin",
        "output_miter", PROJECTION, "equivalent", PDR),
    "output_presenting": (
        "rtl/lane/spe_lane_output.sv", "spe_lane_output",
        "if (element_valid & (element_index == 4'd12)) begin",
        "if (~element_valid & (element_index == 4'd12)) begin",
        "output_miter", PROJECTION, "differs", PDR),
    # so-eigen-r6b mutant 3: the rank-2 winner is also written to the rank-3 field,
    # because the case item's compare that keeps the default branch off is lost
    "select_rank2": (
        "rtl/eigen/spe_eigen_select.sv", "spe_eigen_select",
        "2'd2: order[11:8] <= winner;",
        "2'd2: begin\n            order[11:8] <= winner;\n            order[15:12] <= winner;\n          end",
        "select_miter", [], "equivalent", INDUCTION),
    "select_rank2_lost": (
        "rtl/eigen/spe_eigen_select.sv", "spe_eigen_select",
        "2'd2: order[11:8] <= winner;",
        "2'd2: order[15:12] <= winner;",
        "select_miter", [], "differs", INDUCTION),
}


def prove(name, work):
    source, module, old, new, miter, others, expected, (engine, depth) = PROOFS[name]
    folder = work / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    text = (ROOT / source).read_text()
    if text.count(old) != 1:
        print(f"FAIL  {name}: the changed text is not found once in {source}")
        return False
    changed = text.replace(old, new).replace(f"module {module} ", f"module {module}_changed ")
    (folder / f"{module}_changed.sv").write_text(changed)

    files = [str(ROOT / source)] + [str(ROOT / other) for other in others] + [
        str(folder / f"{module}_changed.sv"), str(HERE / "clock_gate.sv"), str(HERE / f"{miter}.sv")]
    config = "\n".join([
        "[options]", "mode prove"] + ([f"depth {depth}"] if depth else []) + ["",
        "[engines]", engine, "",
        "[script]", f"read_slang {' '.join(files)} --top {miter}", f"prep -top {miter}", ""])
    (folder / "proof.sby").write_text(config)
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                            timeout=3600)
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    if "DONE (PASS" in result.stdout:
        outcome = "equivalent"
    elif "DONE (FAIL" in result.stdout:
        outcome = "differs"
    else:
        print(f"FAIL  {name}: no verdict from sby (see {folder / 'sby.log'})")
        return False
    verdict = "pass" if outcome == expected else "FAIL"
    print(f"{verdict}  {name}: {outcome}, {expected} expected")
    return outcome == expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=str(ROOT / "build" / "formal"))
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    args = parser.parse_args()
    names = args.proofs or list(PROOFS)
    unknown = [name for name in names if name not in PROOFS]
    if unknown:
        parser.error(f"unknown proof {unknown[0]}")
    results = [prove(name, pathlib.Path(args.work)) for name in names]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
