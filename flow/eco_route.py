"""Detailed routing of the nets that a lane ECO changed, with every other net held (openroad -python)."""
import os
import re
import sys

import odb
from openroad import Design, Tech

build_dir = os.environ["ECO_BUILD"]
top_layer = os.environ["MAX_LAYER"]
start_def = os.environ["ECO_ROUTE"]

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


def lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def overlaps(box, area):
    return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]


def wire_shapes(wire):
    """Every shape of a routed wire, with the point of each via."""
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                found.append(("via", via, item.getViaXY(), item.getBox()))
            else:
                found.append(("segment", item.getTechLayer(), None, item.getBox()))
    return found


def signature(shapes):
    """A hash of a wire's shapes, to see whether the router changed it."""
    return hash(tuple(sorted((kind, item.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                             for kind, item, point, box in shapes)))


tcl("source flow/scripts/common.tcl")
tcl("read_physical_views")
tcl(f"read_def {start_def}")
block = design.getBlock()
microns = block.getDbUnitsPerMicron()
kept = set(lines(f"{build_dir}/kept_nets.txt"))

# Held nets near a pin that the router could not reach
if "ECO_NEAR_PIN" in os.environ:
    pin = os.environ["ECO_NEAR_PIN"]
    inst = block.findInst(pin[:pin.rindex("/")])
    if inst is None:
        sys.exit(f"eco_route: no instance for {pin}")
    box = inst.getBBox()
    reach = int(1.0 * microns)
    area = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    for net in block.getNets():
        if net.getName() in kept and net.getWire() is not None and \
                any(overlaps(shape[3], area) for shape in wire_shapes(net.getWire())):
            print(f"eco: near {net.getName()}")
    sys.exit(0)

# The router's own checker on the whole layout, tile by tile
# The router counts violations only inside the windows that its last iterations worked on,
# and run eco-gain-5 ended with one where sign-off read two markers: the second, a corner
# spacing between a held and a routed net, lay outside those windows. The repair rounds
# therefore start from this check. On the whole lane at once the checker took over 35 GB;
# one 30 um tile takes about 4.5 GB and 30 s. Tiles overlap by 1 um and a marker found
# twice is listed once.
if "ECO_CHECK" in os.environ:
    die = block.getDieArea()
    step = int(30.0 * microns)
    overlap = int(1.0 * microns)
    seen = set()
    markers = []
    tile = 0
    for x in range(die.xMin(), die.xMax(), step):
        for y in range(die.yMin(), die.yMax(), step):
            box = (max(x - overlap, die.xMin()), max(y - overlap, die.yMin()),
                   min(x + step + overlap, die.xMax()), min(y + step + overlap, die.yMax()))
            path = f"{os.environ['ECO_CHECK']}.tile"
            tcl(f"drt::check_drc -box {{{box[0]} {box[1]} {box[2]} {box[3]}}} -output_file {path}")
            with open(path) as handle:
                text = handle.read()
            os.remove(path)
            for marker in re.split(r"(?m)^(?=violation type:)", text):
                if not marker.strip():
                    continue
                if not marker.startswith("violation type:"):
                    sys.exit(f"eco_check: cannot read tile {tile}'s report: {marker.strip()[:80]}")
                if marker not in seen:
                    seen.add(marker)
                    markers.append(marker)
            tile += 1
    with open(os.environ["ECO_CHECK"], "w") as handle:
        handle.write("".join(markers))
    print(f"eco_check: {len(markers)} violations in {tile} tiles of {start_def}", flush=True)
    sys.exit(0)

held_def = os.environ["ECO_HELD_DEF"]
routed_list = os.environ["ECO_ROUTED_NETS"]


def violations(path):
    """Boxes and signal nets of a router violation report."""
    boxes = []
    named = set()
    with open(path) as handle:
        for line in handle:
            source = re.match(r"\s*srcs:(.*)", line)
            box = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+$", line)
            if source:
                for item in source.group(1).split():
                    if not item.startswith("net:"):
                        continue
                    net = block.findNet(item[4:])
                    if net is None:
                        sys.exit(f"eco_route: {path} names {item[4:]}, which the design does not have")
                    if net.getSigType() not in ("POWER", "GROUND"):
                        named.add(net.getName())
            elif box:
                boxes.append([int(round(float(value) * microns)) for value in box.groups()])
            elif not line.startswith("violation type:"):
                sys.exit(f"eco_route: cannot read this line of {path}: {line.strip()}")
    if not boxes:
        sys.exit(f"eco_route: {path} has no violation")
    return boxes, named


# Areas where a held wire is routed again: the changed cells' outlines, widened by 0.2 um,
# on M1 to M2, or in a repair round the last round's violations, widened by the reach, on
# every layer.
if "ECO_VIOLATIONS" in os.environ:
    reach = int(float(os.environ.get("ECO_REPAIR_REACH_UM", "1.0")) * microns)
    boxes, named = violations(os.environ["ECO_VIOLATIONS"])
    kept = {net.getName() for net in block.getNets()} - named
    checked_layers = None
    reason = "near violations"
else:
    reach = int(0.2 * microns)
    boxes = []
    for name in lines(f"{build_dir}/changed_cells.txt"):
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_route: no instance {name}")
        box = inst.getBBox()
        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    checked_layers = {"M1", "V1", "M2"}
    reason = "from changed cells"
    for name in lines(os.environ["ECO_FREED"]) if os.environ.get("ECO_FREED") else []:
        kept.discard(name)

BIN = int(2.0 * microns)
areas = {}
for box in boxes:
    area = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
    for x in range(area[0] // BIN, area[2] // BIN + 1):
        for y in range(area[1] // BIN, area[3] // BIN + 1):
            areas.setdefault((x, y), []).append(area)


def near(shapes):
    for kind, item, point, box in shapes:
        if kind == "via":
            layers = {item.getBottomLayer().getName(), item.getTopLayer().getName()}
        else:
            layers = {item.getName()}
        if checked_layers is not None and not layers & checked_layers:
            continue
        for x in range(box.xMin() // BIN, box.xMax() // BIN + 1):
            for y in range(box.yMin() // BIN, box.yMax() // BIN + 1):
                if any(overlaps(box, area) for area in areas.get((x, y), [])):
                    return True
    return False


# Held and routed nets
# A kept wire on M1, V1 or M2 over a changed cell would block its pins, and the router
# cannot move a held wire, so such a net loses its wire and is routed again too.
held = {}
freed = 0
routed = []
for net in block.getNets():
    name = net.getName()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        routed.append(name)
        continue
    shapes = wire_shapes(wire)
    if name not in kept or near(shapes):
        odb.dbWire_destroy(wire)
        routed.append(name)
        freed += 1
        continue
    held[name] = signature(shapes)

print(f"eco_route: {len(held)} nets held, {freed} freed {reason}, {len(routed)} to route", flush=True)

# Route
# The held nets keep their wires as plain routed wires. As special wires (run eco-gain-4)
# the router left them alone but also skipped its corner-spacing and end-of-line checks
# against them: on lane-r12b's ECO layout it reported 27 violations where sign-off counted
# 434 corner-spacing and 59 end-of-line markers between held and new wires. The router runs
# its iterations one at a time instead. The first two rip up and route only the nets
# without wires (incremental mode 3), so every held wire stays and is checked like one of
# the router's own. The last three rip up the nets at the remaining violations (mode 0),
# which may move a held wire there, inside the router's window and not along the whole net.
# Each step is size, offset, maze iterations, shape cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode and guide following. The router's third first-pass step (mode
# 3 at offset -5) stopped at 20% on DRT-1231 in the route of run eco-gain-5 and in the first
# repair round of run eco-gain-6, with the count unchanged both times (1,353 and 412), so
# it is left out.
steps = [
    "7 0 3 8 0 8 0.8 3 1",
    "7 -2 3 8 8 8 0.8 3 1",
    "7 0 8 8 32 8 0.8 0 0",
    "7 -1 8 8 32 8 0.8 0 0",
    "7 -2 8 8 32 8 0.8 0 0",
]
tcl(f"read_guides {build_dir}/edited.guide")
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
drc_report = os.environ.get("ECO_DRC_REPORT", f"{build_dir}/reports/eco_drc.rpt")
tcl(f"detailed_route -single_step_dr -output_drc {drc_report} -drc_report_iter_step 1 -verbose 1")
for iteration, step in enumerate(steps):
    tcl(f"drt::step_dr {step}")
    print(f"eco: router iteration {iteration} violations {tcl('detailed_route_num_drvs')}", flush=True)
tcl("drt::step_end")
violations = tcl("detailed_route_num_drvs")
print(f"eco: router violations {violations}", flush=True)

# Held nets that the router moved at a violation go back into the layout with their new wires.
moved = [name for name, shapes in held.items()
         if block.findNet(name).getWire() is None or signature(wire_shapes(block.findNet(name).getWire())) != shapes]
print(f"eco_route: {len(moved)} held nets routed again at violations", flush=True)
with open(routed_list, "w") as handle:
    handle.write("\n".join(sorted(routed + moved)) + "\n")
tcl(f"write_def {held_def}")
