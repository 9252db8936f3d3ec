#!/usr/bin/env python3
"""Repair rounds after the lane ECO's route, on the nets at the router's violations."""
import json
import os
import re
import subprocess
import sys

from eco_splice import splice

build_dir = os.environ["ECO_BUILD"]
routed_def = f"{build_dir}/routed.def"
summary_path = f"{build_dir}/reports/eco_route.json"
with open(summary_path) as handle:
    summary = json.load(handle)


def count(report):
    with open(report) as handle:
        return sum(line.startswith("violation type:") for line in handle)


def repair(rounds):
    """Route the nets at the violations again while the count falls, and return what stopped it."""
    report = f"{build_dir}/reports/eco_drc.rpt"
    violations = summary["router_violations"]
    if count(report) != violations:
        return f"{report} lists {count(report)} violations, the route counted {violations}"
    for number in range(1, rounds + 1):
        if violations == 0:
            return None
        log = f"{build_dir}/logs/route_repair{number}.log"
        print(f"eco_repair: round {number} on {violations} violations, log in {log}", flush=True)
        round_report = f"{build_dir}/reports/eco_repair{number}_drc.rpt"
        held_def = f"{build_dir}/repair_held.def"
        nets = f"{build_dir}/repair_nets.txt"
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "flow/eco_route.py"],
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, ECO_ROUTE=routed_def, ECO_VIOLATIONS=report,
                                             ECO_DRC_REPORT=round_report, ECO_HELD_DEF=held_def,
                                             ECO_ROUTED_NETS=nets))
        with open(log) as handle:
            text = handle.read()
        freed = re.search(r"eco_route: \d+ nets held, (\d+) freed near violations", text)
        after = re.search(r"eco: router violations (\d+)", text)
        moved = re.search(r"eco_route: (\d+) held nets routed again at violations", text)
        if result.returncode or not freed or not after or not moved:
            return f"the router stopped in repair round {number} (exit status {result.returncode}), see {log}"
        summary["repair_nets_freed"].append(int(freed.group(1)))
        summary["repair_violations"].append(int(after.group(1)))
        summary["repair_held_moved"].append(int(moved.group(1)))
        print(f"eco_repair: round {number} freed {freed.group(1)} nets and left {after.group(1)} violations",
              flush=True)

        # A round that does not lower the count is dropped, and the last routes stay.
        if int(after.group(1)) >= violations:
            print(f"eco_repair: round {number} dropped, {after.group(1)} violations against {violations} before it")
            return None
        splice(held_def, routed_def, nets, f"{routed_def}.tmp")
        os.replace(f"{routed_def}.tmp", routed_def)
        summary["repair_rounds"] = number
        violations = int(after.group(1))
        report = round_report
    return None


summary.update(repair_rounds=0, repair_nets_freed=[], repair_violations=[], repair_held_moved=[])
stopped = repair(int(os.environ["ECO_REPAIR_ROUNDS"]))
left = summary["repair_violations"][summary["repair_rounds"] - 1] if summary["repair_rounds"] else \
    summary["router_violations"]
summary["violations_left"] = left

# The database again from the repaired DEF
if summary["repair_rounds"]:
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/scripts/eco_gain.tcl"], check=True,
                   env=dict(os.environ, ECO_ROUTED_DEF=routed_def, ECO_ROUTED=f"{build_dir}/routed.odb.tmp"))
    os.replace(f"{build_dir}/routed.odb.tmp", f"{build_dir}/routed.odb")
with open(summary_path, "w") as handle:
    json.dump(summary, handle)
    handle.write("\n")

# Violations left are the layout's to show at sign-off, as after the lane's own route.
if stopped:
    sys.exit(f"eco_repair: {stopped}; {left} violations left after {summary['repair_rounds']} repair rounds")
print(f"eco_repair: {left} violations left after {summary['repair_rounds']} repair rounds")
