import argparse
import os
import re
import subprocess
import sys
import traceback

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import UTILIZATION_BAND  # noqa: E402

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "ring_clk")
# UTILIZATION: each revision's requirement, at the floorplan's measure, and its final ceiling. The
# flow adds taps, port buffers, repair, the clock tree, hold cells and spare gates to the netlist
# that the floorplan measures, 3.9 points in base and 4.4 in spec (run R14), and the ceiling leaves
# 6 points for that growth.
UTILIZATION = {"base": (50.0, 56.0), "spec": (54.0, 60.0)}
SLVT_LIMIT = 32.0          # percent of standard cells
DENSITY_LIMIT = 60.0       # percent beside the logic that the spec revision extends
DENSITY_BIN = 10.0         # um
SESSION_TIMEOUT = 3600


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def check(self, condition, passed, failed):
        self.say(f"PASS {passed}" if condition else f"FAIL {failed}")
        if not condition:
            self.failures += 1


def is_physical(master):
    # Taps, fill and decaps carry no signal pin.
    return all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms())


def area_and_vt(report, block, revision):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
    areas = {"standard cells": 0.0, "taps": 0.0, "macros": 0.0}
    flavours = {"SL": 0, "L": 0, "R": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.getType() == "CORE_SPACER" or name.startswith(("FILLER", "DECAP")):
            continue
        if master.isBlock():
            areas["macros"] += area
            continue
        if is_physical(master):
            areas["taps"] += area
            continue
        areas["standard cells"] += area
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if not match:
            report.say(f"FAIL cell {inst.getName()} of {name} has no threshold flavour")
            report.failures += 1
            continue
        flavours[match.group(1)] += 1

    # UTILIZATION
    used = sum(areas.values())
    percent = 100.0 * used / core_area
    report.say(f"core {core_area:.1f} um2: " + ", ".join(f"{key} {value:.1f} um2" for key, value in areas.items()))
    target, high = UTILIZATION[revision]
    low = UTILIZATION_BAND[0]
    report.say(f"utilization {percent:.1f}% of the {revision} revision, planned at {target:.0f}% before the flow's growth")
    report.check(low <= percent <= high, f"utilization {percent:.1f}% within {low:.0f}% to {high:.0f}%",
                 f"utilization {percent:.1f}% outside {low:.0f}% to {high:.0f}%")

    # THRESHOLD MIX
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 100.0
    report.say(f"threshold mix of {cells} standard cells: SLVT {flavours['SL']}, LVT {flavours['L']}, RVT {flavours['R']}")
    report.check(cells > 0 and share <= SLVT_LIMIT, f"SLVT share {share:.1f}% at most {SLVT_LIMIT:.0f}%",
                 f"SLVT share {share:.1f}% above {SLVT_LIMIT:.0f}%")


# DENSITY GROUPS: (name, instance pattern, pattern of the nets whose drivers join, or None)
# The table keeps its name on every cell. The arbiter and the bypass are found by their registers
# and by the drivers of the nets that keep their names (the granted command, the F2 select), since
# synthesis leaves the rest of their logic unnamed.
DENSITY_GROUPS = [
    ("the pending table", r"table_unit/", None),
    ("the command arbiter", r"memory/(command_|queue_head|queue_count)", r"memory/granted"),
    ("the fill bypass", r"lines/(f1_|f2_|dat_)", r"lines/(f2_load|load_)"),
]


def clip(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def overlap(first, second):
    shared = clip(first, second)
    width = shared[2] - shared[0]
    height = shared[3] - shared[1]
    return width * height if width > 0 and height > 0 else 0.0


def local_density(report, block):
    dbu = block.getDbUnitsPerMicron()

    def box(shape):
        return (shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu)

    core = box(block.getCoreArea())
    columns = int((core[2] - core[0]) / DENSITY_BIN + 0.999)
    tiers = int((core[3] - core[1]) / DENSITY_BIN + 0.999)

    def bins_under(shape):
        first = int((shape[0] - core[0]) // DENSITY_BIN), int((shape[1] - core[1]) // DENSITY_BIN)
        last = int((shape[2] - core[0]) // DENSITY_BIN), int((shape[3] - core[1]) // DENSITY_BIN)
        for column in range(max(first[0], 0), min(last[0], columns - 1) + 1):
            for tier in range(max(first[1], 0), min(last[1], tiers - 1) + 1):
                square = (core[0] + column * DENSITY_BIN, core[1] + tier * DENSITY_BIN,
                          core[0] + (column + 1) * DENSITY_BIN, core[1] + (tier + 1) * DENSITY_BIN)
                area = overlap(shape, square)
                if area > 0:
                    yield (column, tier), square, area

    # PLACEABLE AREA
    # Rows less what macros and hard blockages cover, should a row still run under them.
    obstacles = [box(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]
    obstacles += [box(blockage.getBBox()) for blockage in block.getBlockages()
                  if not blockage.isSoft() and blockage.getMaxDensity() == 0.0]
    placeable = {}
    for row in block.getRows():
        span = box(row.getBBox())
        for key, square, area in bins_under(span):
            covered = sum(overlap(square, clip(span, obstacle)) for obstacle in obstacles)
            placeable[key] = placeable.get(key, 0.0) + max(area - covered, 0.0)

    # CELL AREA
    drivers = [set() for _ in DENSITY_GROUPS]
    for index, (_, _, net_pattern) in enumerate(DENSITY_GROUPS):
        if net_pattern:
            for net in block.getNets():
                if re.match(net_pattern, net.getName()):
                    drivers[index].update(iterm.getInst().getName() for iterm in net.getITerms()
                                          if iterm.isOutputSignal())
    used = {}
    group_area = [{} for _ in DENSITY_GROUPS]
    group_cells = [0 for _ in DENSITY_GROUPS]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() == "CORE_SPACER" \
                or master.getName().startswith(("FILLER", "DECAP")):
            continue
        name = inst.getName()
        groups = [index for index, (_, pattern, _) in enumerate(DENSITY_GROUPS)
                  if re.match(pattern, name) or name in drivers[index]]
        for index in groups:
            group_cells[index] += 1
        for key, _, area in bins_under(box(inst.getBBox())):
            used[key] = used.get(key, 0.0) + area
            for index in groups:
                group_area[index][key] = group_area[index].get(key, 0.0) + area

    # DENSITY BY GROUP
    # Each bin counts by the area of the group's own cells in it. The 90th percentile is held to
    # the limit, because a mean over the whole table hides full bins and a maximum follows one
    # stray buffer.
    report.say(f"local density on {DENSITY_BIN:.0f} um bins: standard cells and taps over row area "
               f"outside macros and hard blockages")
    for (label, _, _), cells, areas in zip(DENSITY_GROUPS, group_cells, group_area):
        if not areas:
            report.say(f"FAIL density beside {label}: no placed cells of the group")
            report.failures += 1
            continue
        density = {key: 100.0 * used[key] / placeable[key] if placeable.get(key) else 100.0 for key in areas}
        total = sum(areas.values())
        mean = sum(density[key] * area for key, area in areas.items()) / total
        running = 0.0
        for key in sorted(areas, key=density.get):
            running += areas[key]
            if running >= 0.9 * total:
                break
        percentile = density[key]
        column, tier = max(areas, key=density.get)
        report.say(f"density beside {label}: {cells} cells, {total:.0f} um2 in {len(areas)} bins, mean {mean:.1f}%, "
                   f"90th percentile {percentile:.1f}%, maximum {density[(column, tier)]:.1f}% in the bin at "
                   f"x {core[0] + column * DENSITY_BIN:.0f} um, y {core[1] + tier * DENSITY_BIN:.0f} um")
        report.check(percentile <= DENSITY_LIMIT, f"density beside {label} {percentile:.1f}% at most {DENSITY_LIMIT:.0f}%",
                     f"density beside {label} {percentile:.1f}% above {DENSITY_LIMIT:.0f}%")


def clock_figures(report, corner, text):
    parasitics = re.search(r"^REPORT parasitics (.+)$", text, re.MULTILINE)
    latency = re.search(r"^REPORT latency begin$(.*)^REPORT latency end$", text, re.MULTILINE | re.DOTALL)
    skew = re.search(r"^REPORT skew begin$(.*)^REPORT skew end$", text, re.MULTILINE | re.DOTALL)
    if not (parasitics and latency and skew):
        report.say(f"FAIL {corner}: the session's report is incomplete")
        report.failures += 1
        return
    report.say(f"{corner}: parasitics {parasitics.group(1)}")
    for clock in CLOCKS:
        tree = re.search(rf"^REPORT tree {clock} (\d+)$", text, re.MULTILINE)
        rise = re.search(rf"^Clock {clock}\nrise -> rise\n.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency\n\s*(-?[\d.]+) skew",
                         latency.group(1), re.MULTILINE | re.DOTALL)
        paths = {kind: re.search(rf"^Clock {clock}\n(?:(?!Clock ).*\n)*?\s*(-?[\d.]+) {kind} skew", skew.group(1),
                                 re.MULTILINE)
                 for kind in ("setup", "hold")}
        if not (tree and rise and all(paths.values())):
            report.say(f"FAIL {clock} {corner}: latency or skew not reported")
            report.failures += 1
            continue
        low, high, spread = (float(value) for value in rise.groups())
        report.say(f"{clock} {corner}: insertion delay {low:.1f} to {high:.1f} ps, skew {spread:.1f} ps, "
                   f"worst path skew {float(paths['setup'].group(1)):.1f} ps setup and "
                   f"{float(paths['hold'].group(1)):.1f} ps hold with uncertainty and CRPR")
        direct = int(tree.group(1))
        report.check(direct == 0, f"{clock} {corner}: the port drives a clock tree",
                     f"{clock} {corner}: the port drives {direct} sinks directly, so no tree has been built")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--revision", required=True, choices=sorted(UTILIZATION))
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    report = Report()
    report.say(f"design report of {args.odb}")
    if not os.path.isfile(args.odb):
        report.say(f"FAIL no database {args.odb}")
        report.failures += 1
    else:
        # One session a corner, all three at once on one thread each.
        sessions = {}
        for corner in CORNERS:
            env = dict(os.environ, REPORT_ODB=os.path.abspath(args.odb), REPORT_CORNER=corner, PROJECT_DIR=root,
                       REPORT_SPEF=os.path.join(out, f"{corner}.spef"))
            log = open(os.path.join(out, f"{corner}.log"), "w")
            sessions[corner] = (subprocess.Popen(["openroad", "-exit", "-no_init", "-threads", "1",
                                                  os.path.join(root, "scripts", "design_report.tcl")],
                                                 stdout=log, stderr=subprocess.STDOUT, env=env), log)

        database = odb.dbDatabase.create()
        odb.read_db(database, args.odb)
        block = database.getChip().getBlock()
        area_and_vt(report, block, args.revision)
        local_density(report, block)

        for corner in CORNERS:
            process, log = sessions[corner]
            try:
                status = process.wait(timeout=SESSION_TIMEOUT)
            except subprocess.TimeoutExpired:
                process.kill()
                status = "time-out"
            log.close()
            with open(log.name) as handle:
                text = handle.read()
            if status != 0:
                report.say(f"FAIL {corner}: the session ended with {status} (log {log.name})")
                report.failures += 1
                continue
            clock_figures(report, corner, text)

    report.say(f"{'FAIL' if report.failures else 'PASS'} design report: {report.failures} targets missed")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("FAIL design report: the report could not run")
        status = 1
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
