import os
import re
import sys
import traceback

import odb

# UTILIZATION
# The outline is sized for 50% from the synthesized netlist with its scan flops. Taps, port
# buffers and repair add a few points, and the spec revision must still fit at about 54% in the
# same outline, so the base may not pass 56%. Under 45% the outline wastes a tenth of its area.
UTILIZATION_BAND = (45.0, 56.0)

MIN_TAPPED_GAP = 14.0      # um; narrower gaps beside macros carry a hard blockage
WAY_CHANNEL = 10.0         # um between the two ways of a pair
STRIP_HEIGHT = 6.0         # um of routing strip above the line buffer
FLUSH = 0.1                # um; a macro this close to the core edge is flush with it
CHAINS = 16
RING_CHAIN = 15
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ("M8", "M9")
ASYNC_PORTS = ("rst_n", "ring_rst_n")

# SPARE GATES: the kinds of each cluster, and at least this many clusters in each quarter of the core
SPARE_KINDS = {"tie", "nand2", "nand2b", "nor2", "nor2b", "inv", "invb", "buf", "ao22", "oa22", "aoi22", "xor2", "flop"}
SPARES_PER_QUARTER = 4

# PIN GROUPS: (port pattern, edge, half of the edge or None, layers)
PIN_GROUPS = [
    (r"mesh_(in_req|in_rsp|out_fwd|out_rsp)_.*", "west", "north", ("M4", "M6")),
    (r"mesh_(in_dat|out_dat)_.*", "west", "south", ("M4", "M6")),
    (r"mem_cmd_.*", "east", "north", ("M4", "M6")),
    (r"mem_(wr|rd)_.*", "east", "south", ("M4", "M6")),
    (r"(clk|rst_n|ring_clk|ring_rst_n|scan_en|ring_in_.*|scan_in.*|scan_out.*)", "north", None, ("M5", "M7")),
    (r"ring_out_.*", "south", None, ("M5", "M7")),
]


class Checker:
    # Orientation of the west and east macro of each mirrored pair: the ways are flipped north to
    # south so that their address pins open at the channel's south mouth.
    WEST_ORIENT = {"ways": "R180", "line buffer": "MY"}
    EAST_ORIENT = {"ways": "MX", "line buffer": "R0"}

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.failures = []
        core = block.getCoreArea()
        die = block.getDieArea()
        self.core = [self.um(core.xMin()), self.um(core.yMin()), self.um(core.xMax()), self.um(core.yMax())]
        self.die = [self.um(die.xMin()), self.um(die.yMin()), self.um(die.xMax()), self.um(die.yMax())]
        self.macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

    def um(self, value):
        return value / self.dbu

    def box(self, shape):
        return [self.um(shape.xMin()), self.um(shape.yMin()), self.um(shape.xMax()), self.um(shape.yMax())]

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    # UTILIZATION
    def utilization(self):
        area = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
                continue
            area += master.getWidth() * master.getHeight()
        core_width = self.core[2] - self.core[0]
        core_height = self.core[3] - self.core[1]
        percent = 100.0 * area / self.dbu / self.dbu / (core_width * core_height)
        low, high = UTILIZATION_BAND
        print(f"utilization {percent:.1f}% of a {core_width:.2f} x {core_height:.2f} um core")
        self.expect(low <= percent <= high, f"utilization {percent:.1f}% is outside {low}% to {high}%")
        self.expect(abs(core_width / core_height - 1.5) < 0.05, f"core is {core_width / core_height:.2f}:1, not 3:2")

    # MACROS
    def by_master(self, name):
        found = [inst for inst in self.macros if inst.getMaster().getName() == name]
        return sorted(found, key=lambda inst: inst.getBBox().xMin())

    def mirrored_pairs(self, insts, label, channel):
        orients = [str(inst.getOrient()) for inst in insts]
        wanted = [self.WEST_ORIENT[label], self.EAST_ORIENT[label]] * (len(insts) // 2)
        self.expect(orients == wanted, f"{label} orientations west to east are {orients}, not {wanted}")
        for pair in range(len(insts) // 2):
            west = self.box(insts[2 * pair].getBBox())
            east = self.box(insts[2 * pair + 1].getBBox())
            gap = east[0] - west[2]
            if channel is not None:
                self.expect(abs(gap - channel) < 0.05, f"{label} pair {pair} has a {gap:.2f} um channel, not {channel} um")
            else:
                self.expect(gap > 0.5, f"{label} pair {pair} has no channel between its pins")

    def macro_plan(self):
        self.expect(len(self.macros) == 13, f"{len(self.macros)} macros, not 13")
        ways = self.by_master("fakeram_256x64")
        lines = self.by_master("fakeregfile_128x64")
        table = self.by_master("fakeregfile_32x46")
        if self.expect(len(ways) == 8, f"{len(ways)} directory ways, not 8"):
            for inst in ways:
                box = self.box(inst.getBBox())
                self.expect(self.core[3] - box[3] < FLUSH, f"way {inst.getName()} is not flush with the north edge")
            self.mirrored_pairs(ways, "ways", WAY_CHANNEL)
        if self.expect(len(lines) == 4, f"{len(lines)} line buffer macros, not 4"):
            boxes = [self.box(inst.getBBox()) for inst in lines]
            for inst, box in zip(lines, boxes):
                self.expect(box[1] - self.core[1] < FLUSH, f"line buffer {inst.getName()} is not flush with the south edge")
            centre = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            core_centre = (self.core[0] + self.core[2]) / 2
            self.expect(abs(centre - core_centre) < 1.0, f"line buffer centre {centre:.1f} um is off the core centre {core_centre:.1f} um")
            self.mirrored_pairs(lines, "line buffer", None)
        if self.expect(len(table) == 1, f"{len(table)} table macros, not 1"):
            box = self.box(table[0].getBBox())
            height = self.core[3] - self.core[1]
            width = self.core[2] - self.core[0]
            y_centre = (box[1] + box[3]) / 2 - self.core[1]
            x_centre = (box[0] + box[2]) / 2 - self.core[0]
            self.expect(height / 3 <= y_centre <= 2 * height / 3, "table macro is not in the middle band")
            self.expect(x_centre < width / 3, "table macro is not in the west third")
        for inst in self.macros:
            self.expect(str(inst.getPlacementStatus()) in ("FIRM", "LOCKED", "COVER"), f"macro {inst.getName()} is not fixed")

    # KEEP-OUTS
    def covered(self, region, boxes):
        """True when the union of boxes covers the region, checked on a 0.1 um sample grid."""
        x1, y1, x2, y2 = region
        steps_x = max(2, int((x2 - x1) / 0.1))
        steps_y = max(2, int((y2 - y1) / 0.1))
        for i in range(steps_x):
            x = x1 + (i + 0.5) * (x2 - x1) / steps_x
            for j in range(steps_y):
                y = y1 + (j + 0.5) * (y2 - y1) / steps_y
                if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                    return False
        return True

    def keep_outs(self):
        # A blockage with a density limit only thins placement out, so it is no keep-out.
        hard = [self.box(blockage.getBBox()) for blockage in self.block.getBlockages()
                if not blockage.isSoft() and blockage.getMaxDensity() == 0.0]
        boxes = [self.box(inst.getBBox()) for inst in self.macros]
        gaps = []
        for box in boxes:
            west, south, east, north = self.core[0], self.core[1], self.core[2], self.core[3]
            for other in boxes:
                if other is box:
                    continue
                if other[1] < box[3] and other[3] > box[1]:
                    if other[2] <= box[0]:
                        west = max(west, other[2])
                    if other[0] >= box[2]:
                        east = min(east, other[0])
                if other[0] < box[2] and other[2] > box[0]:
                    if other[3] <= box[1]:
                        south = max(south, other[3])
                    if other[1] >= box[3]:
                        north = min(north, other[1])
            for gap, size in (([west, box[1], box[0], box[3]], box[0] - west),
                              ([box[2], box[1], east, box[3]], east - box[2]),
                              ([box[0], south, box[2], box[1]], box[1] - south),
                              ([box[0], box[3], box[2], north], north - box[3])):
                if 0.01 < size < MIN_TAPPED_GAP:
                    gaps.append(gap)
        for gap in gaps:
            label = "gap " + " ".join(f"{value:.2f}" for value in gap)
            self.expect(self.covered(gap, hard), f"{label} beside a macro has no hard blockage")
        lines = [self.box(inst.getBBox()) for inst in self.by_master("fakeregfile_128x64")]
        if lines:
            strip = [min(b[0] for b in lines), max(b[3] for b in lines), max(b[2] for b in lines),
                     max(b[3] for b in lines) + STRIP_HEIGHT]
            self.expect(self.covered(strip, hard), "the strip above the line buffer has no hard blockage")
        # Global placement may leave cells in a blockage; only a legalized placement is held to it.
        rows = {row.getOrigin()[1] for row in self.block.getRows()}
        inside = 0
        legal = True
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            legal = legal and inst.getLocation()[1] in rows
            box = self.box(inst.getBBox())
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if any(b[0] < centre[0] < b[2] and b[1] < centre[1] < b[3] for b in hard):
                inside += 1
        if legal:
            self.expect(inside == 0, f"{inside} cells stand in a hard blockage")
        print(f"keep-outs: {len(hard)} hard blockages, {len(gaps)} narrow gaps beside macros, "
              f"{inside} cells inside them{'' if legal else ' before legalization'}")

    # PINS
    def pins(self):
        middle = (self.core[1] + self.core[3]) / 2
        centre = (self.die[0] + self.die[2]) / 2
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not self.expect(len(shapes) == 1, f"port {name} has {len(shapes)} pin shapes"):
                continue
            shape = shapes[0]
            box = self.box(shape)
            layer = shape.getTechLayer().getName()
            edges = {
                "west": abs(box[0] - self.die[0]) < 1e-3,
                "east": abs(box[2] - self.die[2]) < 1e-3,
                "south": abs(box[1] - self.die[1]) < 1e-3,
                "north": abs(box[3] - self.die[3]) < 1e-3,
            }
            group = next((g for g in PIN_GROUPS if re.fullmatch(g[0], name)), None)
            if not self.expect(group is not None, f"port {name} belongs to no pin group"):
                continue
            _, edge, half, layers = group
            self.expect(edges[edge], f"port {name} is not on the {edge} edge")
            self.expect(layer in layers, f"port {name} is on {layer}, not {' or '.join(layers)}")
            y = (box[1] + box[3]) / 2
            if half == "north":
                self.expect(y >= middle, f"port {name} is not in the north half of the {edge} edge")
            if half == "south":
                self.expect(y < middle, f"port {name} is not in the south half of the {edge} edge")
        clk = self.box(self.block.findBTerm("clk").getBPins()[0].getBoxes()[0])
        self.expect(abs((clk[0] + clk[2]) / 2 - centre) < 2.0, "clk is not at the centre of the north edge")
        ring_clk = self.box(self.block.findBTerm("ring_clk").getBPins()[0].getBoxes()[0])
        self.expect(self.die[2] - ring_clk[2] < 5.0, "ring_clk is not at the north-east corner")
        print(f"pins: {len(self.block.getBTerms())} ports checked")

    # SCAN CHAINS
    def clock_port(self, inst):
        iterm = inst.findITerm("CLK")
        net = iterm.getNet() if iterm else None
        for _ in range(64):
            if net is None:
                return None
            bterms = net.getBTerms()
            if bterms:
                return bterms[0].getName()
            driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
            if driver is None:
                return None
            source = driver.getInst()
            following = source.findITerm("CLK") or source.findITerm("A")
            net = following.getNet() if following else None
        return None

    @staticmethod
    def is_flop(inst):
        return re.match(r"(SDFH|SDFL|DFFH|DFFL|DFFASR)", inst.getMaster().getName()) is not None

    def is_crossing_receiver(self, inst, domain):
        nets = [inst.findITerm("D").getNet()]
        for _ in range(3):
            following = []
            for net in nets:
                if net is None:
                    continue
                if any(bterm.getName() in ASYNC_PORTS for bterm in net.getBTerms()):
                    return True
                driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
                if driver is None:
                    continue
                source = driver.getInst()
                if self.is_flop(source):
                    if self.clock_port(source) != domain:
                        return True
                    continue
                following += [it.getNet() for it in source.getITerms() if it.isInputSignal() and it.getNet()]
            nets = following
        return False

    def next_scan_inputs(self, net):
        """Scan inputs reached from a net, through buffers and inverters, and whether a port is reached."""
        found, ports, seen, todo = [], [], set(), [net]
        while todo:
            net = todo.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    found.append(inst)
                elif re.match(r"(BUF|INV|HB)", master):
                    output = next(it for it in inst.getITerms() if it.isOutputSignal())
                    todo.append(output.getNet())
        return found, ports

    def chains(self):
        scan_flops = {inst.getName(): inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
        plain = [inst.getName() for inst in self.block.getInsts()
                 if self.is_flop(inst) and not inst.getMaster().getName().startswith("SDFH")
                 and not inst.getName().startswith("spare_")]
        self.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
        in_chain = set()
        lengths = []
        for chain in range(CHAINS):
            port = self.block.findBTerm(f"scan_in[{chain}]")
            if not self.expect(port is not None, f"no port scan_in[{chain}]"):
                continue
            net = port.getNet()
            flops, domains, end = [], set(), None
            while True:
                following, ports = self.next_scan_inputs(net)
                if ports:
                    end = ports[0]
                if not following or len(flops) > len(scan_flops):
                    break
                if not self.expect(len(following) == 1, f"chain {chain} forks after {len(flops)} flops"):
                    break
                flop = following[0]
                if flop.getName() in in_chain:
                    self.failures.append(f"chain {chain} reaches {flop.getName()} a second time")
                    break
                in_chain.add(flop.getName())
                flops.append(flop)
                domains.add(self.clock_port(flop))
                net = flop.findITerm("QN").getNet()
            wanted = "ring_clk" if chain == RING_CHAIN else "clk"
            lengths.append(len(flops))
            self.expect(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not scan_out[{chain}]")
            self.expect(domains == {wanted}, f"chain {chain} holds domains {sorted(map(str, domains))}, not {wanted}")
            if flops:
                self.expect(not self.is_crossing_receiver(flops[-1], wanted),
                            f"chain {chain} ends on {flops[-1].getName()}, which receives crossing data")
        missing = len(set(scan_flops) - in_chain)
        self.expect(missing == 0, f"{missing} scan flops are in no chain")
        print(f"chains: {len(lengths)} with {', '.join(map(str, lengths))} flops")

    # SPARE GATES
    def spares(self):
        clusters = {}
        for inst in self.block.getInsts():
            match = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
            if match:
                clusters.setdefault(match.group(1), {})[match.group(2)] = inst
        centre_x = (self.core[0] + self.core[2]) / 2
        centre_y = (self.core[1] + self.core[3]) / 2
        quarters = [0, 0, 0, 0]
        for cluster, members in sorted(clusters.items()):
            self.expect(set(members) == SPARE_KINDS, f"spare cluster {cluster} holds {sorted(members)}")
            tie = members.get("tie")
            low = tie.findITerm("L").getNet() if tie else None
            for kind, inst in members.items():
                for iterm in inst.getITerms():
                    net = iterm.getNet()
                    if iterm.isOutputSignal() and kind != "tie":
                        self.expect(net is None, f"spare {inst.getName()} drives {net.getName() if net else ''}")
                    elif iterm.isInputSignal():
                        wanted = "clk" if iterm.getMTerm().getName() == "CLK" else (low.getName() if low else None)
                        source = None
                        if net is not None:
                            source = net.getName() if iterm.getMTerm().getName() != "CLK" else self.clock_port(inst)
                        self.expect(source is not None and source == wanted,
                                    f"spare input {inst.getName()}/{iterm.getMTerm().getName()} is on {source}, not {wanted}")
                if kind != "flop" and kind != "tie":
                    self.expect(inst.isDoNotTouch(), f"spare {inst.getName()} is not dont_touch")
            if "flop" in members:
                self.expect(not members["flop"].getMaster().getName().startswith("SDF"), f"spare flop of cluster {cluster} is a scan flop")
            if tie:
                x, y = (self.um(value) for value in tie.getLocation())
                quarters[(x >= centre_x) + 2 * (y >= centre_y)] += 1
        self.expect(min(quarters) >= SPARES_PER_QUARTER,
                    f"spare clusters by quarter (south-west, south-east, north-west, north-east) {quarters}, fewer than {SPARES_PER_QUARTER} in one")
        print(f"spares: {len(clusters)} clusters, by quarter {quarters}")

    # LAYERS
    def layers(self):
        tech = self.block.getDataBase().getTech()
        top = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
        max_level = self.block.getMaxRoutingLayer()
        self.expect(0 < max_level <= top, f"the flow routes signals up to routing level {max_level}, above {SIGNAL_TOP_LAYER}")
        clock_level = self.block.getMaxLayerForClock()
        self.expect(clock_level <= top, f"the flow routes clocks up to routing level {clock_level}, above {SIGNAL_TOP_LAYER}")
        for bterm in self.block.getBTerms():
            for pin in bterm.getBPins():
                for shape in pin.getBoxes():
                    layer = shape.getTechLayer()
                    if bterm.getSigType() in ("POWER", "GROUND"):
                        self.expect(layer.getName() == "M9", f"supply pin {bterm.getName()} is on {layer.getName()}, not M9")
                    else:
                        self.expect(layer.getRoutingLevel() <= top, f"port {bterm.getName()} is on {layer.getName()}")
        supply_pins = {bterm.getNet().getName() for bterm in self.block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")}
        self.expect({"VDD", "VSS"} <= supply_pins, f"supply pins only for {sorted(supply_pins)}")
        on_supply_layers = set()
        for net in self.block.getNets():
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if wire.isVia():
                        continue
                    name = wire.getTechLayer().getName()
                    if name in SUPPLY_LAYERS:
                        on_supply_layers.add(name)
                        self.expect(net.getSigType() in ("POWER", "GROUND"), f"net {net.getName()} has a special wire on {name}")
            wire = net.getWire()
            if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
                decoder = odb.dbWireDecoder()
                decoder.begin(wire)
                while True:
                    opcode = decoder.next()
                    if opcode == odb.dbWireDecoder.END_DECODE:
                        break
                    layer = decoder.getLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        self.expect(layer.getRoutingLevel() <= top, f"net {net.getName()} is routed on {layer.getName()}")
        self.expect(on_supply_layers == set(SUPPLY_LAYERS), f"power straps on {sorted(on_supply_layers)}, not on M8 and M9")
        print(f"layers: signals up to level {max_level}, straps on {sorted(on_supply_layers)}")

    def run(self):
        self.utilization()
        self.macro_plan()
        self.keep_outs()
        self.pins()
        self.chains()
        self.spares()
        self.layers()
        for failure in self.failures:
            print(f"FAIL {failure}")
        print(f"check_floorplan: {'FAIL' if self.failures else 'PASS'} ({len(self.failures)} targets missed)")
        return 1 if self.failures else 0


def main(argv):
    # Exit 0 when every target is met, 1 when one is missed, 2 when the check cannot run.
    if len(argv) != 2 or not os.path.isfile(argv[1]):
        print(f"check_floorplan: ERROR cannot read database {argv[1:] or '(none given)'}; usage: openroad -python -no_init -exit {argv[0]} DATABASE.odb")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, argv[1])
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"check_floorplan: ERROR {argv[1]} holds no design")
        return 2
    return Checker(chip.getBlock()).run()


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception:
        traceback.print_exc()
        print("check_floorplan: ERROR the check could not run")
        status = 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
