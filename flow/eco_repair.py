#!/usr/bin/env python3
"""Repair rounds after the lane ECO's route, on the router's own check of the whole layout.

Reads routed.def and reports/eco_route.json of the route step and writes repaired.def,
repaired.odb and reports/eco_repair.json; the route step's files stay as they were.
"""
import json
import os
import re
import shutil
import subprocess
import sys

from eco_splice import splice

build_dir = os.environ["ECO_BUILD"]
repaired_def = f"{build_dir}/repaired.def"
with open(f"{build_dir}/reports/eco_route.json") as handle:
    route = json.load(handle)
summary = dict(router_violations=route["router_violations"], checked_violations=[], repair_rounds=0,
               repair_nets_freed=[], repair_router_violations=[], repair_held_moved=[])


def run(log, **env):
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", "flow/eco_route.py"],
                                stdout=handle, stderr=subprocess.STDOUT, env=dict(os.environ, **env))
    with open(log) as handle:
        text = handle.read()
    if result.returncode or "[ERROR " in text:
        sys.exit(f"eco_repair: openroad stopped (exit status {result.returncode}), see {log}")
    return text


def check(layout, report, log):
    """The router's checker on the whole layout, and the violations between two nets, one of
    them routed by the ECO, which it lists (written to report)."""
    whole = f"{report}.all"
    text = run(log, ECO_ROUTE=layout, ECO_CHECK=whole)
    found = re.findall(r"^eco_check: (\d+) violations", text, re.M)
    with open(whole) as handle:
        markers = [marker for marker in re.split(r"(?m)^(?=violation type:)", handle.read()) if marker.strip()]
    if len(found) != 1 or int(found[0]) != len(markers):
        sys.exit(f"eco_repair: {whole} lists {len(markers)} violations against {found} in {log}")
    kept = []
    for marker in markers:
        source = re.search(r"^\s*srcs:(.*)$", marker, re.M)
        if not source:
            sys.exit(f"eco_repair: a violation in {whole} has no sources: {marker.strip()}")
        nets = {item[4:] for item in source.group(1).split() if item.startswith("net:")}
        if len(nets) >= 2 and nets & routed:
            kept.append(marker)
    with open(report, "w") as handle:
        handle.write("".join(kept))
    print(f"eco_repair: {layout}: {len(markers)} violations in the router's check, {len(kept)} between two "
          f"nets with one routed by the ECO", flush=True)
    return len(markers), len(kept)


# The checker, run tile by tile on the whole layout, lists several hundred violations that
# sign-off does not: on lane-r12b's signed-off layout (SIGNOFF PASS, no routing marker) it
# listed 63 in three tiles of 30 um, against 62 on the ECO's layout there. Most name one
# net only, and many of the rest lie on the edges of the checker's 7-gcell windows. The
# rounds therefore take the violations between two nets of which the ECO routed at least
# one: on run eco-gain-5's route, 35 of 743, among them both of sign-off's markers.
with open(f"{build_dir}/routed_nets.txt") as handle:
    routed = {line.strip() for line in handle if line.strip()}
shutil.copyfile(f"{build_dir}/routed.def", repaired_def)
report = f"{build_dir}/reports/eco_check0.rpt"
listed, violations = check(repaired_def, report, f"{build_dir}/logs/check0.log")
summary["checked_all"] = [listed]
summary["checked_violations"].append(violations)

# Each round frees the nets at the listed violations and near them, routes them again with
# every other net held, and is kept only if the whole layout's check then lists fewer.
rounds = int(os.environ["ECO_REPAIR_ROUNDS"])
for number in range(1, rounds + 1):
    if violations == 0:
        break
    log = f"{build_dir}/logs/repair{number}.log"
    print(f"eco_repair: round {number} on {violations} violations, log in {log}", flush=True)
    held_def = f"{build_dir}/repair_held.def"
    nets = f"{build_dir}/repair_nets.txt"
    text = run(log, ECO_ROUTE=repaired_def, ECO_VIOLATIONS=report,
               ECO_DRC_REPORT=f"{build_dir}/reports/eco_repair{number}_drc.rpt",
               ECO_HELD_DEF=held_def, ECO_ROUTED_NETS=nets)
    freed = re.search(r"^eco_route: \d+ nets held, (\d+) freed near violations", text, re.M)
    after = re.search(r"^eco: router violations (\d+)$", text, re.M)
    moved = re.search(r"^eco_route: (\d+) held nets routed again at violations$", text, re.M)
    if not freed or not after or not moved:
        sys.exit(f"eco_repair: no count of freed nets, router violations or moved nets in {log}")
    candidate = f"{repaired_def}.round{number}"
    splice(held_def, repaired_def, nets, candidate)
    with open(nets) as handle:
        routed_now = routed | {line.strip() for line in handle if line.strip()}
    routed, routed_before = routed_now, routed
    round_report = f"{build_dir}/reports/eco_check{number}.rpt"
    listed, checked = check(candidate, round_report, f"{build_dir}/logs/check{number}.log")
    summary["checked_all"].append(listed)
    summary["repair_nets_freed"].append(int(freed.group(1)))
    summary["repair_router_violations"].append(int(after.group(1)))
    summary["repair_held_moved"].append(int(moved.group(1)))
    summary["checked_violations"].append(checked)
    print(f"eco_repair: round {number} routed again nets near {violations} violations; the router counted "
          f"{after.group(1)}, the whole layout's check {checked}", flush=True)
    if checked >= violations:
        print(f"eco_repair: round {number} dropped, {checked} violations against {violations} before it")
        os.remove(candidate)
        routed = routed_before
        break
    os.replace(candidate, repaired_def)
    summary["repair_rounds"] = number
    violations = checked
    report = round_report

summary["violations_left"] = violations
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "flow/scripts/eco_gain.tcl"], check=True,
               env=dict(os.environ, ECO_ROUTED_DEF=repaired_def, ECO_ROUTED=f"{build_dir}/repaired.odb.tmp"))
with open(f"{build_dir}/reports/eco_repair.json", "w") as handle:
    json.dump(summary, handle)
    handle.write("\n")
os.replace(f"{build_dir}/repaired.odb.tmp", f"{build_dir}/repaired.odb")

# Violations left are the layout's to show at sign-off, as after the lane's own route.
print(f"eco_repair: {violations} violations left after {summary['repair_rounds']} repair rounds")
