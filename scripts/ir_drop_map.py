# Static IR drop of one supply net from sign-off's NET.voltage.csv, as a PNG with the macros outlined.
# Run as: openroad -python -no_init -exit scripts/ir_drop_map.py VOLTAGE_CSV DATABASE PNG
import csv
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from png_image import write_png  # noqa: E402

WIDTH = 800
BIN_UM = 1.0
PLAN_PCT = 1.5
LIMIT_PCT = 2.5
STOPS = numpy.array([[48, 18, 59], [50, 100, 180], [40, 170, 140], [150, 210, 60], [250, 230, 40], [215, 25, 30]], dtype=float)


def colour(fraction):
    # Dark at no drop, yellow at 125% of the limit and red beyond it.
    position = numpy.clip(fraction / 1.25, 0.0, 1.0) * (len(STOPS) - 2)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(STOPS) - 2)
    weight = (position - low)[..., None]
    shade = STOPS[low] * (1 - weight) + STOPS[high] * weight
    shade[fraction >= 1.25] = STOPS[-1]
    return shade.astype(numpy.uint8)


def supply_volts(folder):
    # Percentages count against the positive supply, for both nets, as sign-off gives them.
    log = os.path.join(folder, "VDD.log")
    with open(log) as stream:
        found = re.search(r"Supply voltage\s*:\s*(\S+)", stream.read())
    if not found:
        sys.exit(f"ir_drop_map: no supply voltage in {log}")
    return float(found.group(1))


def read_drops(voltage_csv):
    net = os.path.basename(voltage_csv).split(".")[0]
    supply = supply_volts(os.path.dirname(os.path.abspath(voltage_csv)))
    rail = supply if net == "VDD" else 0.0
    points = []
    with open(voltage_csv) as stream:
        for row in csv.DictReader(stream):
            drop_mv = 1000 * abs(rail - float(row["Voltage"]))
            points.append((float(row["X location"]), float(row["Y location"]), drop_mv, row["Instance"]))
    if not points:
        sys.exit(f"ir_drop_map: {voltage_csv} holds no voltage")
    return net, supply, points


def main(voltage_csv, database, png):
    net, supply, points = read_drops(voltage_csv)
    limit_mv = 10 * LIMIT_PCT * supply

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu

    # WORST DROP IN EACH BIN
    columns = int(numpy.ceil(die_width / BIN_UM))
    rows = int(numpy.ceil(die_height / BIN_UM))
    worst = numpy.full((rows, columns), numpy.nan)
    drops = {}
    for x, y, drop_mv, instance in points:
        drops[instance] = max(drop_mv, drops.get(instance, 0.0))
        i = min(int(x / BIN_UM), columns - 1)
        j = min(int(y / BIN_UM), rows - 1)
        if numpy.isnan(worst[j, i]) or drop_mv > worst[j, i]:
            worst[j, i] = drop_mv

    # MACROS
    # A macro has one node in the file. Its whole outline takes that node's drop.
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            corners = [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]
            drop_mv = drops.get(inst.getName(), numpy.nan)
            macros.append((inst.getName(), inst.getMaster().getName(), corners, drop_mv))
            left, bottom, right, top = (int(value / BIN_UM) for value in corners)
            worst[bottom:top, left:right] = drop_mv

    # FIGURES
    x, y, drop_mv, instance = max(points, key=lambda point: point[2])
    print(f"{net}: worst drop {drop_mv:.1f} mV ({100 * drop_mv / (1000 * supply):.2f}%) at {instance} ({x:.1f}, {y:.1f})")
    for name, master, corners, macro_mv in sorted(macros, key=lambda macro: -macro[3]):
        print(f"  {master:20s} {name:40s} {macro_mv:5.1f} mV ({100 * macro_mv / (1000 * supply):.2f}%)")
    macro_names = {macro[0] for macro in macros}
    cells = numpy.array([point[2] for point in points if point[3] not in macro_names])
    print(f"  cells: median {numpy.median(cells):.1f} mV, {int((cells > 10 * PLAN_PCT * supply).sum())} over "
          f"{PLAN_PCT}%, {int((cells > limit_mv).sum())} over {LIMIT_PCT}%")

    # PICTURE
    # Grey has no node. The strip below runs from no drop to 125% of the limit, with white ticks at
    # the plan's figure and the limit.
    scale = WIDTH / die_width
    height = int(round(die_height * scale))
    column_of = numpy.minimum((numpy.arange(WIDTH) / scale / BIN_UM).astype(int), columns - 1)
    row_of = numpy.minimum((numpy.arange(height)[::-1] / scale / BIN_UM).astype(int), rows - 1)
    values = worst[row_of][:, column_of]
    pixels = colour(numpy.nan_to_num(values) / limit_mv)
    pixels[numpy.isnan(values)] = (150, 150, 150)
    for name, master, corners, macro_mv in macros:
        left, bottom, right, top = (int(round(value * scale)) for value in corners)
        left, right = max(left, 0), min(right, WIDTH - 1)
        top_row, bottom_row = max(height - 1 - top, 0), min(height - 1 - bottom, height - 1)
        pixels[top_row:bottom_row + 1, [left, right]] = (255, 255, 255)
        pixels[[top_row, bottom_row], left:right + 1] = (255, 255, 255)

    strip = numpy.tile(colour(numpy.linspace(0, 1.25, WIDTH)), (16, 1, 1))
    for pct in (PLAN_PCT, LIMIT_PCT):
        strip[:, int(WIDTH * pct / LIMIT_PCT / 1.25)] = (255, 255, 255)
    pixels = numpy.concatenate([pixels, numpy.zeros((4, WIDTH, 3), dtype=numpy.uint8), strip])
    write_png(png, numpy.ascontiguousarray(pixels), {
        "Title": f"{net} static IR drop, worst of each {BIN_UM:g} um bin",
        "Software": "scripts/ir_drop_map.py",
        "Source": os.path.abspath(voltage_csv),
        "Comment": f"colour from 0 to {1.25 * limit_mv:.1f} mV, ticks at {PLAN_PCT}% and {LIMIT_PCT}% of {supply:g} V",
    })


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
