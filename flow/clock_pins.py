"""Delay buffers at partitions' clock pins, on the top's routed database (openroad -python).

A partition's registers must see the clock within 30 ps of the top's register mean, since
the partitions' port budgets count from the mean on each side (the clock report's offset).
On the routed top the clock report read u_lane1's registers 39.6 ps and u_lane2's 42.5 ps
before that mean at the slow corner (run clock-r10c). Their clock pins hang straight on the
tree's last two buffers, which also feed u_lane0 (through a wire buffer) and u_lane3 and
u_eigen (through a max-length buffer), so a threshold-voltage swap of a tree cell moves
those partitions with them (runs/route-13.rst). This stage puts one buffer in front of each
named pin, near the pin, and routes only the nets that changed:

- each buffer goes to the free stretch of a row nearest the pin where no signal wire lies
  on M1 to M3 over it, so that no other net needs a new wire;
- the buffer's cell is the candidate whose delay at the pin, on placement estimates at the
  slow corner, is nearest CLOCK_PIN_DELAY_PS;
- every other cell is LOCKED around detailed placement, so that only the new buffers move;
- the buffers' input and output nets lose their wires, and the incremental global route
  gives them guides;
- the router works step by step as in the lane's ECO route (flow/eco_route.py): its first
  steps rip up and route only the nets without wires (mode 3), so every other wire stays
  and is checked like one of the router's own, and the later steps rip up nets only at the
  violations that remain (mode 0).

The stage stops with an error unless the router ends with no violation, and at the first
DRT-1231 (a pin without an access point). For trials, CLOCK_PINS_FREE_NEAR names pins
where a run met DRT-1231, whose nearby held nets are routed again too, and
CLOCK_PINS_STEPS runs only the first router steps. Runs clock-pins-1 to -4
(runs/route-14.rst) have not ended clean, so the flow names no pins yet.
"""
import os
import sys

import odb
from openroad import Design, Tech

build_dir = f"build/{os.environ['LEVEL']}"
top_layer = os.environ["MAX_LAYER"]
partitions = os.environ["CLOCK_PINS"].split()
target_ps = float(os.environ["CLOCK_PIN_DELAY_PS"])
candidates = os.environ["CLOCK_PIN_CELLS"].split()
if not partitions or not candidates:
    sys.exit("clock_pins: CLOCK_PINS and CLOCK_PIN_CELLS must name at least one partition and one cell")

tech = Tech()
design = Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl("source flow/scripts/common.tcl")
tcl("load_stage routed")
block = design.getBlock()
microns = block.getDbUnitsPerMicron()

tcl("set ::clock_tree_built 1")
tcl("read_flow_constraints")
tcl("set_propagated_clock [all_clocks]")
tcl("set_wire_rc -clock -layer M5")
tcl(f"set_routing_layers -signal M2-{top_layer} -clock M4-{top_layer}")
tcl(f"set_global_routing_layer_adjustment M2-{top_layer} 0.25")
tcl("global_route -start_incremental")


def late_arrival(pin):
    """Late rising clock arrival at a pin, in ps, at the slow corner."""
    value = tcl(f"get_property [get_pins {{{pin}}}] arrival_max_rise")
    try:
        return float(value)
    except ValueError:
        sys.exit(f"clock_pins: no clock arrival at {pin} ({value})")


tcl("estimate_parasitics -placement")
before = {name: late_arrival(f"{name}/clk") for name in partitions}

def wire_boxes(wire):
    """Layer names and boxes of a routed wire's shapes (a via gives both of its layers)."""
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
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {item.getTechLayer().getName()}
            found.append((layers, item.getBox()))
    return found


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# Free places near the pins
# A router run that freed the nets whose M1 or M2 wires lay over the new buffers stopped in
# its first pass with DRT-1231 at a register's pin of one of those nets, which the held
# wires around it left without an access point. The buffers therefore go where no signal
# wire lies on M1 to M3 over the cell and 0.3 um around it, on a free stretch of a row,
# so that only the clock nets lose their wires.
WINDOW = int(40.0 * microns)
CLEAR = int(0.3 * microns)
CLEAR_LAYERS = {"M1", "M2", "M3"}
targets = {}
for name in partitions:
    inst = block.findInst(name)
    if inst is None or inst.findITerm("clk") is None or inst.findITerm("clk").getNet() is None:
        sys.exit(f"clock_pins: no connected partition clock pin {name}/clk")
    pin = inst.findITerm("clk").getBBox()
    outline = inst.getBBox()
    x = (pin.xMin() + pin.xMax()) // 2
    y = outline.yMin() if pin.yMin() - outline.yMin() < outline.yMax() - pin.yMax() else outline.yMax()
    targets[name] = (x, y)

windows = {name: (x - WINDOW, y - WINDOW, x + WINDOW, y + WINDOW) for name, (x, y) in targets.items()}
shapes = {name: [] for name in partitions}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for layers, box in wire_boxes(net.getWire()) if layers & CLEAR_LAYERS]
    for name, area in windows.items():
        shapes[name].extend(box for box in boxes if overlaps(box, area))
# Cells and placement blockages in the windows
cells = {name: [] for name in partitions}
for item in list(block.getInsts()) + list(block.getBlockages()):
    box = item.getBBox()
    box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for name, area in windows.items():
        if overlaps(box, area):
            cells[name].append(box)

master = tech.getDB().findMaster(candidates[0])
width = max(tech.getDB().findMaster(m).getWidth() for m in candidates)
height = master.getHeight()


def free_place(name):
    """The free place nearest the pin's point, as (x, y, orientation)."""
    tx, ty = targets[name]
    area = windows[name]
    best = None
    for row in block.getRows():
        box = row.getBBox()
        if box.yMax() <= area[1] or box.yMin() >= area[3]:
            continue
        site = row.getSite().getWidth()
        start = max(box.xMin(), area[0])
        start = box.xMin() + ((start - box.xMin() + site - 1) // site) * site
        for x in range(start, min(box.xMax(), area[2]) - width + 1, site):
            cell = (x, box.yMin(), x + width, box.yMin() + height)
            distance = abs(x + width // 2 - tx) + abs(box.yMin() + height // 2 - ty)
            if best is not None and distance >= best[0]:
                continue
            if any(overlaps(cell, other) for other in cells[name]):
                continue
            clear = (cell[0] - CLEAR, cell[1] - CLEAR, cell[2] + CLEAR, cell[3] + CLEAR)
            if any(overlaps(clear, shape) for shape in shapes[name]):
                continue
            best = (distance, x, box.yMin(), row.getOrient())
    if best is None:
        sys.exit(f"clock_pins: no free place within {WINDOW / microns:.0f} um of {name}/clk")
    return best


buffers = {}
for name in partitions:
    distance, x, y, orient = free_place(name)
    buffer = tcl(f"get_full_name [insert_buffer -load_pins [get_pins {name}/clk] -buffer_cell {candidates[0]} "
                 f"-buffer_name clkpin_{name} -net_name clkpin_{name}]")
    cell = block.findInst(buffer)
    if cell is None:
        sys.exit(f"clock_pins: the buffer for {name}/clk was not made")
    cell.setOrient(orient)
    cell.setLocation(x, y)
    cell.setPlacementStatus("PLACED")
    buffers[name] = buffer
    print(f"clock_pins: {buffer} at ({x / microns:.3f}, {y / microns:.3f}) um, "
          f"{distance / microns:.1f} um from {name}/clk", flush=True)

# The cell whose delay at the pins comes nearest the target
choices = []
for master in candidates:
    for buffer in buffers.values():
        tcl(f"replace_cell {buffer} {master}")
    tcl("estimate_parasitics -placement")
    delays = [late_arrival(f"{name}/clk") - before[name] for name in partitions]
    mean = sum(delays) / len(delays)
    print(f"clock_pins: {master} delays the pins by " + ", ".join(f"{d:.1f}" for d in delays) + " ps", flush=True)
    choices.append((abs(mean - target_ps), master))
chosen = min(choices)[1]
for buffer in buffers.values():
    tcl(f"replace_cell {buffer} {chosen}")
tcl("estimate_parasitics -placement")
estimated = {name: late_arrival(f"{name}/clk") - before[name] for name in partitions}
print(f"clock_pins: {chosen} chosen for a target of {target_ps:.1f} ps", flush=True)

# Legalization with every other cell locked
new_names = set(buffers.values())
new_cells = [block.findInst(buffer) for buffer in buffers.values()]
locked = []
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    status = inst.getPlacementStatus()
    if status in ("PLACED", "FIRM"):
        locked.append((inst, status))
        inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst, status in locked:
    inst.setPlacementStatus(status)
tcl("check_placement -verbose")


# Nets to route: the buffers' own. Every other net keeps its wire, and none may lie on M1
# to M3 over a new buffer.
areas = []
for cell in new_cells:
    box = cell.getBBox()
    areas.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
freed = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if any(iterm.getInst().getName() in new_names for iterm in net.getITerms()):
        if wire is not None:
            odb.dbWire_destroy(wire)
        freed.append(net.getName())
    elif wire is not None:
        for layers, box in wire_boxes(wire):
            if layers & CLEAR_LAYERS and any(overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), area)
                                             for area in areas):
                sys.exit(f"clock_pins: {net.getName()} has a wire over a new buffer after legalization")
# Pins where an earlier router run found no access point (DRT-1231): the held nets with
# a wire within 1 um of the pin's cell are routed again too.
near_pins = os.environ.get("CLOCK_PINS_FREE_NEAR", "").split()
for pin in near_pins:
    inst = block.findInst(pin[:pin.rindex("/")])
    if inst is None:
        sys.exit(f"clock_pins: no instance for {pin}")
    box = inst.getBBox()
    reach = int(1.0 * microns)
    area = (box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        if any(overlaps((b.xMin(), b.yMin(), b.xMax(), b.yMax()), area) for layers, b in wire_boxes(wire)):
            odb.dbWire_destroy(wire)
            freed.append(net.getName())
print(f"clock_pins: {len(freed)} nets to route: {' '.join(sorted(freed))}", flush=True)
tcl("global_route -end_incremental")

# Route
# Each step is size, offset, maze iterations, shape cost, marker cost, fixed-shape cost,
# marker decay, rip-up mode and guide following (the lane ECO route's steps).
steps = [
    "7 0 3 8 0 8 0.8 3 1",
    "7 -2 3 8 8 8 0.8 3 1",
    "7 0 8 8 32 8 0.8 0 0",
    "7 -1 8 8 32 8 0.8 0 0",
    "7 -2 8 8 32 8 0.8 0 0",
]
drc_report = f"{build_dir}/reports/clock_pins_drc.rpt"
tcl(f"detailed_route -single_step_dr -output_drc {drc_report} -drc_report_iter_step 1 -verbose 1")
# The later steps run only while violations or nets without wires remain.
steps = steps[:int(os.environ.get("CLOCK_PINS_STEPS", len(steps)))]
for iteration, step in enumerate(steps):
    result = tcl(f"drt::step_dr {step}")
    if "DRT-1231" in result or "does not have access point" in result:
        sys.exit(f"clock_pins: router step {iteration} stopped: {result}")
    count = tcl("detailed_route_num_drvs")
    print(f"clock_pins: router step {iteration} violations {count}", flush=True)
    if count == "0" and all(block.findNet(name).getWire() is not None for name in freed):
        break
tcl("drt::step_end")
violations = int(tcl("detailed_route_num_drvs"))
unrouted = [name for name in freed if block.findNet(name).getWire() is None]
if violations or unrouted:
    tcl("write_db " + f"{build_dir}/clock_pins_failed.odb")
    sys.exit(f"clock_pins: the router left {violations} violations and {len(unrouted)} nets without wires "
             f"(database in {build_dir}/clock_pins_failed.odb)")
tcl("save_stage pinned")

summary = " ".join(f"delay_{name}_ps {estimated[name]:.1f}" for name in partitions)
tcl(f"report_summary clock_pins [dict create cell {chosen} nets_routed {len(freed)} router_violations {violations} "
    f"{summary}]")
print("clock_pins: " + ", ".join(f"{name} +{estimated[name]:.1f} ps" for name in partitions)
      + " on placement estimates at the slow corner", flush=True)
