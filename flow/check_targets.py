"""Targets of a level that sign-off does not measure: SLVT share, starting utilization, top channels."""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402
from check_floorplan import UTILIZATION, Checker  # noqa: E402

SLVT_MAX_SHARE = 0.32
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")

# The floorplan rounds the core up to whole sites and rows, so its utilization comes out
# just under the target. Half a percent either way still reads as the target.
STARTING_TOLERANCE = 0.005


def open_level(level, path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {level}: cannot read {path}")
    checker = Checker(level, path)
    if checker.block.getName() != level:
        checker.fail(f"{path} holds {checker.block.getName()}, not {level}")
    return checker


def check_slvt(checker, limit):
    counts = Counter()
    for inst in checker.block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_ONLY:
            continue
        match = THRESHOLD.search(master.getName())
        if not match:
            checker.fail(f"cell {inst.getName()} of {master.getName()} has no threshold voltage in its name")
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if not total:
        checker.fail("no standard cells to count")
        return
    share = counts["SL"] / total
    flavors = ", ".join(f"{flavor}VT {counts[flavor]}" for flavor in ("SL", "L", "R", "SRAM") if counts[flavor])
    print(f"{checker.level}: {total} cells, {flavors}, SLVT share {share:.4f}")
    if share > limit:
        checker.fail(f"SLVT share {share:.4f} over {limit}")


def check_start(checker, tolerance, channel):
    # Aspect, the flow's utilization setting and the top's die ratio
    checker.check_outline()

    if checker.level in UTILIZATION:
        core = checker.block.getCoreArea()
        used = sum(checker.um(inst.getMaster().getWidth()) * checker.um(inst.getMaster().getHeight())
                   for inst in checker.cells() + checker.macros())
        utilization = used / (checker.um(core.dx()) * checker.um(core.dy()))
        target = UTILIZATION[checker.level]
        print(f"{checker.level}: starting utilization {utilization:.4f}, target {target}")
        if abs(utilization - target) > tolerance:
            checker.fail(f"starting utilization {utilization:.4f} is not {target} within {tolerance}")

    # Lane row, channels between lanes, eigen corner and partition grid
    if checker.level == "spe_top":
        # The floorplan check reads its channel limit from a module constant.
        check_floorplan.TOP_CHANNEL_MAX_UM = channel
        checker.check_macros()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("slvt", "floorplan"))
    parser.add_argument("level")
    parser.add_argument("odb")
    parser.add_argument("--max-slvt", type=float, default=SLVT_MAX_SHARE)
    parser.add_argument("--tolerance", type=float, default=STARTING_TOLERANCE)
    parser.add_argument("--max-channel", type=float, default=check_floorplan.TOP_CHANNEL_MAX_UM)
    args = parser.parse_args()

    checker = open_level(args.level, args.odb)
    if args.check == "slvt":
        check_slvt(checker, args.max_slvt)
    else:
        check_start(checker, args.tolerance, args.max_channel)

    for text in checker.failures:
        print(f"FAIL {args.level}: {text}")
    print(f"{args.level} {args.check}: {'FAIL' if checker.failures else 'PASS'}")
    sys.exit(1 if checker.failures else 0)


main()
