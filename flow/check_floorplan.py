"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python from the project root:
    openroad -python -exit flow/check_floorplan.py LEVEL ODB
"""
import re
import sys

import odb

# Targets of the specification and the floorplan chapter
UTILIZATION = {"spe_lane": 0.54, "spe_eigen": 0.52}
LANE_ASPECT = 1.5
TOP_ASPECT = 1.6
TOP_CHANNEL_MAX_UM = 12.0
ROUTING_LAYER = {"spe_lane": "M6", "spe_eigen": "M6", "spe_top": "M7"}
PIN_SIDES = {
    "spe_lane": [("*", "bottom")],
    "spe_eigen": [("*", "top")],
    "spe_top": [("ing_", "left"), ("egr_", "right"), ("ahb_", "bottom"), ("scan_", "bottom"),
                ("clk", "bottom"), ("hclk", "bottom"), ("rst_n", "bottom"), ("hresetn", "bottom")],
}
RESERVED_PITCH = 0.192
RESERVED_OFFSET = 0.016
TRACK_HALF_WIDTH = 0.016


def settings():
    values = {}
    with open("flow/physical.mk") as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*:=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


class Checker:
    def __init__(self, level, path):
        self.level = level
        self.failures = []
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.settings = settings()

    def um(self, value):
        return value / self.unit

    def fail(self, text):
        self.failures.append(text)

    def setting(self, name):
        key = f"{self.level}_{name}"
        return self.settings.get(key, self.settings.get(name, ""))

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        return [inst for inst in self.block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]

    def legal(self):
        """Cells stand on rows only after detailed placement; before it only rows are judged."""
        if not hasattr(self, "_legal"):
            rows = {row.getOrigin()[1] for row in self.block.getRows()}
            self._legal = all(cell.getLocation()[1] in rows for cell in self.cells())
        return self._legal

    def check_outline(self):
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        cell_area = sum(self.um(i.getMaster().getWidth()) * self.um(i.getMaster().getHeight()) for i in self.cells())
        macro_area = sum(self.um(i.getMaster().getWidth()) * self.um(i.getMaster().getHeight()) for i in self.macros())
        utilization = (cell_area + macro_area) / core_area
        aspect = core.dy() / core.dx()
        print(f"{self.level}: core {self.um(core.dx()):.1f} x {self.um(core.dy()):.1f} um, "
              f"utilization {utilization:.3f}, aspect {aspect:.3f}")
        if self.level in UTILIZATION:
            target = UTILIZATION[self.level]
            if float(self.setting("UTILIZATION")) != target:
                self.fail(f"flow utilization {self.setting('UTILIZATION')} is not the planned {target}")
            if utilization < target - 0.01 or utilization > 0.70:
                self.fail(f"utilization {utilization:.3f} outside {target - 0.01:.2f} to 0.70")
        if self.level == "spe_lane" and abs(aspect - LANE_ASPECT) > 0.03 * LANE_ASPECT:
            self.fail(f"lane aspect {aspect:.3f} is not {LANE_ASPECT}")
        if self.level == "spe_top":
            die = self.block.getDieArea()
            ratio = die.dx() / die.dy()
            if abs(ratio - TOP_ASPECT) > 0.05 * TOP_ASPECT:
                self.fail(f"top die ratio {ratio:.3f} is not {TOP_ASPECT}:1")

    def check_macros(self):
        halo = float(self.setting("SRAM_HALO_UM"))
        channel = float(self.setting("SRAM_CHANNEL_UM"))
        core = self.block.getCoreArea()
        boxes = [(inst, inst.getBBox()) for inst in self.macros()]
        for inst, box in boxes:
            name = inst.getName()
            if not inst.isPlaced() or inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
                self.fail(f"macro {name} is not fixed in place")
            master = inst.getMaster().getName()
            if master.startswith("fakeram"):
                orient = inst.getOrient()
                if orient not in ("R0", "MY"):
                    self.fail(f"SRAM {name} is {orient}, not upright with its pins to one side")
                pins_east = orient == "MY"
                if pins_east:
                    free_to = min([b.xMin() for i, b in boxes if b.xMin() >= box.xMax() and
                                   b.yMin() < box.yMax() and box.yMin() < b.yMax()] + [core.xMax()])
                    gap = self.um(free_to - box.xMax())
                else:
                    free_to = max([b.xMax() for i, b in boxes if b.xMax() <= box.xMin() and
                                   b.yMin() < box.yMax() and box.yMin() < b.yMax()] + [core.xMin()])
                    gap = self.um(box.xMin() - free_to)
                if gap < channel - 0.5:
                    self.fail(f"SRAM {name} has {gap:.1f} um in front of its pins, under {channel}")
            keep = int(halo * self.unit) - 1
            for row in self.block.getRows():
                rbox = row.getBBox()
                if (rbox.xMin() < box.xMax() + keep and box.xMin() - keep < rbox.xMax() and
                        rbox.yMin() < box.yMax() + keep and box.yMin() - keep < rbox.yMax()):
                    self.fail(f"row {row.getName()} inside the {halo} um keep-out of {name}")
                    break
            for cell in self.cells() if self.legal() else []:
                cbox = cell.getBBox()
                if (cbox.xMin() < box.xMax() + keep and box.xMin() - keep < cbox.xMax() and
                        cbox.yMin() < box.yMax() + keep and box.yMin() - keep < cbox.yMax()):
                    self.fail(f"cell {cell.getName()} inside the {halo} um keep-out of {name}")
                    break
        if self.level == "spe_top":
            lanes = sorted((b for i, b in boxes if i.getMaster().getName() == "spe_lane"), key=lambda b: b.xMin())
            if len(lanes) != 4:
                self.fail(f"{len(lanes)} lanes placed, not 4")
            for left, right in zip(lanes, lanes[1:]):
                gap = self.um(right.xMin() - left.xMax())
                if gap > TOP_CHANNEL_MAX_UM:
                    self.fail(f"channel between lanes is {gap:.1f} um, over {TOP_CHANNEL_MAX_UM}")
                if left.yMin() != right.yMin():
                    self.fail("lanes are not in one row")
            die = self.block.getDieArea()
            for box in lanes:
                if self.um(die.yMax() - box.yMax()) > 10:
                    self.fail("a lane is not against the north edge")
            eigen = [b for i, b in boxes if i.getMaster().getName() == "spe_eigen"]
            if len(eigen) != 1 or eigen[0].xMax() < die.xMax() * 0.75 or eigen[0].yMin() > die.yMax() * 0.25:
                self.fail("the eigen partition is not in the south-east corner")
            for box in lanes + eigen:
                if round(self.um(box.xMin()) / RESERVED_PITCH, 6) % 1 or round(self.um(box.yMin()) / RESERVED_PITCH, 6) % 1:
                    self.fail("a partition is off the 0.192 um grid of the M6 reservation")

    def side_of(self, box):
        die = self.block.getDieArea()
        if box.yMin() <= die.yMin():
            return "bottom"
        if box.yMax() >= die.yMax():
            return "top"
        if box.xMin() <= die.xMin():
            return "left"
        if box.xMax() >= die.xMax():
            return "right"
        return "inside"

    def check_pins(self):
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                layers = {shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}
                if layers != {self.setting("SUPPLY_LAYER")}:
                    self.fail(f"supply pins of {name} on {' '.join(sorted(layers))}, not {self.setting('SUPPLY_LAYER')}")
                continue
            wanted = None
            for prefix, side in PIN_SIDES[self.level]:
                if prefix == "*" or name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                    wanted = side
                    break
            pins = bterm.getBPins()
            if not pins:
                self.fail(f"port {name} has no pin")
                continue
            side = self.side_of(pins[0].getBBox())
            if wanted and side != wanted:
                self.fail(f"port {name} on the {side} edge, not {wanted}")

    def check_reservation(self):
        if self.level == "spe_top":
            return
        die = self.block.getDieArea()
        m6 = self.db.getTech().findLayer("M6")
        obstructed = set()
        for obstruction in self.block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() == m6 and box.xMin() <= die.xMin() and box.xMax() >= die.xMax():
                obstructed.add(round((self.um(box.yMin()) + TRACK_HALF_WIDTH - RESERVED_OFFSET) / RESERVED_PITCH))
        count = int((self.um(die.yMax()) - RESERVED_OFFSET) / RESERVED_PITCH) + 1
        missing = [k for k in range(count) if k not in obstructed]
        if missing:
            self.fail(f"{len(missing)} of {count} reserved M6 tracks are not kept free, first at "
                      f"{RESERVED_OFFSET + missing[0] * RESERVED_PITCH:.3f} um")
        for net in self.block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer() != m6:
                        continue
                    low, high = self.um(wire.yMin()), self.um(wire.yMax())
                    k = round((low + high) / 2 / RESERVED_PITCH)
                    for track in (k - 1, k, k + 1):
                        centre = RESERVED_OFFSET + track * RESERVED_PITCH
                        keep = TRACK_HALF_WIDTH + 0.032 - 0.0005
                        if low < centre + keep and centre - keep < high:
                            self.fail(f"{net.getName()} strap at {low:.3f} um takes a reserved M6 track")
                            return

    def check_layers(self):
        if self.setting("MAX_LAYER") != ROUTING_LAYER[self.level]:
            self.fail(f"flow routes to {self.setting('MAX_LAYER')}, not {ROUTING_LAYER[self.level]}")
        if self.setting("MIN_LAYER") != "M2":
            self.fail(f"flow routes from {self.setting('MIN_LAYER')}, not M2")
        with open(f"signoff/{self.level}.limits.toml") as handle:
            match = re.search(r'^top_layer\s*=\s*"(\w+)"', handle.read(), re.M)
        if not match or match.group(1) != ROUTING_LAYER[self.level]:
            self.fail("the limits' top routing layer differs from the floorplan's")

    def clock_root(self, inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(32):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                return None
            driver = drivers[0]
            source = driver.findITerm("CLK") or driver.findITerm("A")
            net = source.getNet() if source else None
        return None

    def reach(self, net):
        """Nets that a net drives through buffers and inverters, the net itself included."""
        found = [net]
        index = 0
        while index < len(found):
            for iterm in found[index].getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() and output.getNet() not in found:
                            found.append(output.getNet())
            index += 1
        return found

    def check_chains(self):
        flops = {inst.getName(): inst for inst in self.block.getInsts()
                 if re.match(r"SDF[HL]x", inst.getMaster().getName())}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if re.match(r"DFF[HL]QNx", inst.getMaster().getName())]
        chains = {}
        for item in self.setting("SCAN").split():
            clock, numbers = item.split(":")
            for number in numbers.split(","):
                chains[int(number)] = clock
        limit = int(self.setting("SCAN_MAX_FLOPS"))
        seen = set()
        for number, clock in sorted(chains.items()):
            port_in = self.block.findBTerm(f"scan_in[{number}]")
            port_out = self.block.findBTerm(f"scan_out[{number}]")
            if port_in is None or port_out is None or port_in.getNet() is None:
                self.fail(f"chain {number} has no scan ports")
                continue
            net = port_in.getNet()
            length = 0
            last = None
            while True:
                loads = [it.getInst() for reached in self.reach(net) for it in reached.getITerms()
                         if it.getMTerm().getName() == "SI" and it.getInst().getName() in flops]
                if len(loads) != 1:
                    break
                last = loads[0]
                if last.getName() in seen:
                    self.fail(f"chain {number} loops at {last.getName()}")
                    break
                seen.add(last.getName())
                length += 1
                if self.clock_root(last) != clock:
                    self.fail(f"chain {number} on {clock} holds {last.getName()} of {self.clock_root(last)}")
                net = last.findITerm("QN").getNet()
                if net is None:
                    break
            if net is None or port_out.getNet() not in self.reach(net):
                self.fail(f"chain {number} does not end at scan_out[{number}]")
            if length > limit:
                self.fail(f"chain {number} has {length} flops, over {limit}")
            if last is not None:
                d_net = last.findITerm("D").getNet()
                for iterm in d_net.getITerms() if d_net else []:
                    source = iterm.getInst()
                    if iterm.isOutputSignal() and source.getName() in flops and self.clock_root(source) != clock:
                        self.fail(f"chain {number} ends on synchronizer stage {last.getName()}")
            print(f"{self.level}: chain {number} on {clock}, {length} flops")
        unchained = set(flops) - seen
        if unchained:
            self.fail(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
        prefixes = {re.sub(r"stage\d+_n\$.*$", "", inst.getName()) for inst in self.block.getInsts()
                    if inst.getMaster().getName().startswith("DFFASRHQN") and re.search(r"[./]stage\d+_n\$", inst.getName())}
        for name in plain:
            if not any(name.startswith(prefix) for prefix in prefixes):
                self.fail(f"plain flop {name} is neither on a chain nor in a reset synchronizer")
                break
        spare = self.setting("SCAN_SPARE")
        if spare:
            room = limit * len(chains) - len(flops)
            print(f"{self.level}: room for {room} more flops on the chains")
            if room < int(spare):
                self.fail(f"chains keep room for {room} flops, under {spare}")

    def run(self):
        self.check_outline()
        self.check_macros()
        self.check_pins()
        self.check_reservation()
        self.check_layers()
        self.check_chains()
        for text in self.failures:
            print(f"FAIL {self.level}: {text}")
        print(f"{self.level}: {'FAIL' if self.failures else 'PASS'}")
        return not self.failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_floorplan.py LEVEL ODB")
    ok = Checker(sys.argv[1], sys.argv[2]).run()
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
