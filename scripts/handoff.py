#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import compare_lef  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
RUN_TIMEOUT = 3600
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 10)]
CLOCKS = ("clk", "ring_clk")

# Ports whose arcs are printed at every corner, and the loads of the func mode's set_load (fF).
SHOWN_PORTS = ("mesh_in_req_valid", "mesh_out_dat_valid", "mem_cmd_valid", "mem_rd_valid", "ring_in_valid",
               "ring_out_valid")
MESH_LOAD = 4.0
OTHER_LOAD = 10.0

# Each view and a line that it must hold.
VIEWS = {
    "dir_slice.lef": "MACRO dir_slice",
    "dir_slice.v": "module dir_slice",
    **{f"dir_slice_{corner}.lib": 'cell ("dir_slice")' for corner in CORNERS},
    **{f"dir_slice_{corner}.spef": "*D_NET" for corner in CORNERS},
    **{f"dir_slice_{mode}.sdc": "create_clock" for mode in MODES},
    "dir_slice.gds": None,
}

# Grades with the clk period of their constraints (ps), and the prefix of their SDC files. The
# first grade's constraints also give the timing models.
GRADES = {"800": (1250, "dir_slice_"), "850": (1176, "dir_slice_850_")}


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def fail(self, line):
        self.say(f"FAIL handoff: {line}")
        self.failures += 1


def run_openroad(report, root, logs, name, script, env):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(root, "scripts", script)]
    log_path = os.path.join(logs, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                    timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log_path, errors="replace") as log:
        text = log.read()
    if status != 0 or re.search(r"^\[ERROR|^Error", text, re.MULTILINE):
        report.fail(f"openroad run {name} ended with {status} (log {log_path})")
        return False
    for line in re.findall(r"^Handoff: (?!FAIL)(.*)$", text, re.MULTILINE):
        report.say(f"{name}: {line}")
    return True


# LIBERTY
def group_body(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    return text[start:]


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def liberty_arcs(path):
    """{pin: [(related pin, timing type, {table: (index, values)})]} of a model's pins."""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        body = group_body(text, match.end())
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = group_body(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", arc):
                table_body = group_body(arc, table.end())
                index = re.search(r'index_1\("([^"]*)"\)', table_body)
                values = re.search(r'values\("([^"]*)"\)', table_body)
                if values:
                    tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[match.group(1)] = arcs
    return pins


def at_load(table, load):
    index, values = table
    if not index or len(values) == 1:
        return values[0]
    for number in range(1, len(index)):
        if load <= index[number] or number == len(index) - 1:
            low, high = index[number - 1], index[number]
            return values[number - 1] + (values[number] - values[number - 1]) * (load - low) / (high - low)
    return values[-1]


def worst(arcs, kind, names, load):
    found = [at_load(tables[name], load) for _, arc_kind, tables in arcs if arc_kind == kind
             for name in names if name in tables]
    return max(found) if found else None


def supply_pins(report, path):
    """Turns the supply ports that write_timing_model writes as plain inputs into pg_pin groups."""
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    if not voltage:
        report.fail(f"{os.path.basename(path)} has no nom_voltage")
        return
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^( *)pin\("%s"\) \{\n(?:(?!\1\}).*\n)*?\1\}\n' % name, re.MULTILINE)
        match = pattern.search(text)
        if not match or "timing()" in match.group(0):
            report.fail(f"{os.path.basename(path)} has no plain pin {name} to turn into a supply pin")
            continue
        indent = match.group(1)
        replacement = (f'{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                       f"{indent}  pg_type : {kind};\n{indent}}}\n")
        text = text[:match.start()] + replacement + text[match.end():]
    maps = "".join(f"  voltage_map ({name}, {voltage.group(1) if kind == 'primary_power' else 0});\n"
                   for name, kind in SUPPLIES.items())
    text = text[:voltage.end()] + "\n" + maps + text[voltage.end():]
    with open(path, "w") as handle:
        handle.write(text)


# CHECKS OF THE VIEWS
def check_abstract(report, out, logs):
    lef = os.path.join(out, "dir_slice.lef")
    database = os.path.join(logs, "database_pins.lef")
    if not os.path.isfile(lef) or not os.path.isfile(database):
        report.fail("the abstract or the database's pin list is missing")
        return
    parsed = []
    for path in (lef, database):
        reader = compare_lef.Parser(path)
        reader.parse()
        for error in reader.errors:
            report.fail(f"unparsed {error}")
        parsed.append(reader)
    differences, pins = compare_lef.compare(parsed[0], parsed[1], ("the abstract", "the database"))
    for line in differences:
        report.fail(line[len("FAIL "):])
    if not differences:
        report.say(f"abstract: {pins} pins and the size agree with the database")

    # The abstract must block every layer that the block uses.
    with open(lef) as handle:
        text = handle.read()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)
    layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    missing = [layer for layer in OBSTRUCTED_LAYERS if layer not in layers]
    if missing:
        report.fail(f"the abstract's obstructions leave out {', '.join(missing)}")
    else:
        report.say(f"abstract: obstructions on {', '.join(OBSTRUCTED_LAYERS)}")


def check_models(report, out):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(out, f"dir_slice_{corner}.lib")
        if not os.path.isfile(path):
            continue
        pins = liberty_arcs(path)
        figure = figures[corner] = {}

        # CLOCK INSERTION
        for clock in CLOCKS:
            arcs = pins.get(clock, [])
            low = worst(arcs, "min_clock_tree_path", ["cell_rise"], 0.0)
            high = worst(arcs, "max_clock_tree_path", ["cell_rise"], 0.0)
            if low is None or high is None:
                report.fail(f"{corner}: the model gives {clock} no clock tree path")
                continue
            figure[f"{clock} insertion"] = high
            report.say(f"{corner}: {clock} insertion delay {low:.1f} to {high:.1f} ps (rising edge at the pin)")

        # PORT ARCS
        outputs = {}
        setups = {}
        holds = {}
        for name, arcs in pins.items():
            if name in CLOCKS or name in SUPPLIES:
                continue
            load = MESH_LOAD if name.startswith("mesh_") else OTHER_LOAD
            delay = worst(arcs, "rising_edge", ["cell_rise", "cell_fall"], load)
            setup = worst(arcs, "setup_rising", ["rise_constraint", "fall_constraint"], 0.0)
            hold = worst(arcs, "hold_rising", ["rise_constraint", "fall_constraint"], 0.0)
            if delay is not None:
                outputs[name] = delay
            if setup is not None:
                setups[name] = setup
            if hold is not None:
                holds[name] = hold
        for label, values in (("clock to output", outputs), ("setup", setups), ("hold", holds)):
            if not values:
                report.fail(f"{corner}: the model has no {label} arc")
                continue
            port = max(values, key=values.get)
            figure[label] = values[port]
            report.say(f"{corner}: {len(values)} {label} arcs, worst {values[port]:.1f} ps at {port}")
        for port in SHOWN_PORTS:
            shown = [f"{label} {values[port]:.1f} ps" for label, values in
                     (("clock to output", outputs), ("setup", setups), ("hold", holds)) if port in values]
            report.say(f"{corner}: {port} " + (", ".join(shown) if shown else "has no arc"))
        untimed = sorted(name for name, arcs in pins.items() if not arcs and name not in SUPPLIES)
        report.say(f"{corner}: {len(untimed)} ports without an arc" + (f" ({', '.join(untimed[:8])}"
                   + (", ..." if len(untimed) > 8 else "") + ")" if untimed else ""))

    # A fast view with the slow view's figures hides hold misses at the chip.
    for label in ("clk insertion", "clock to output"):
        values = [figures.get(corner, {}).get(label) for corner in CORNERS]
        if None in values:
            continue
        if not values[0] > values[1] > values[2]:
            report.fail(f"{label} does not fall from SS to TT to FF: "
                        + ", ".join(f"{value:.1f}" for value in values) + " ps")
        else:
            report.say(f"{label} falls from SS to TT to FF: " + ", ".join(f"{value:.1f}" for value in values) + " ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grades", nargs="+", default=["800"], choices=sorted(GRADES))
    args = parser.parse_args()
    views = dict(VIEWS)
    for grade in args.grades[1:]:
        views.update({f"{GRADES[grade][1]}{mode}.sdc": "create_clock" for mode in MODES})

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(args.out)
    logs = os.path.join(out, "logs")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(logs)
    report = Report()
    for path in (args.odb, args.gds):
        if not os.path.isfile(path):
            print(f"FAIL handoff: no {path}")
            return 1

    # MODEL CONSTRAINTS
    model_sdc = os.path.join(logs, "func_model.sdc")
    with open(os.path.join(root, "constraints", "func.sdc")) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if len(kept) == len(lines):
        print("FAIL handoff: constraints/func.sdc has no set_driving_cell to leave out")
        return 1
    with open(model_sdc, "w") as handle:
        handle.writelines(kept)

    # OPENROAD RUNS
    # One at a time on one thread each. A corner takes about 2 GB and two and a half minutes.
    base = dict(os.environ, HANDOFF_ODB=os.path.abspath(args.odb), HANDOFF_OUT=out, HANDOFF_SDC=model_sdc,
                HANDOFF_SPEF=os.path.join(out, "dir_slice_SS.spef"), PROJECT_DIR=root,
                CLK_PERIOD_PS=str(GRADES[args.grades[0]][0]))
    run_openroad(report, root, logs, "layout", "handoff_layout.tcl", base)
    for corner in CORNERS:
        run_openroad(report, root, logs, f"corner_{corner}", "handoff_corner.tcl", dict(base, HANDOFF_CORNER=corner))
    for grade in args.grades:
        period, prefix = GRADES[grade]
        for mode in MODES:
            run_openroad(report, root, logs, f"sdc_{grade}_{mode}", "handoff_sdc.tcl",
                         dict(base, HANDOFF_MODE=mode, CLK_PERIOD_PS=str(period), HANDOFF_SDC_FILE=f"{prefix}{mode}.sdc"))
    shutil.copyfile(args.gds, os.path.join(out, "dir_slice.gds"))

    # SUPPLY PINS
    for corner in CORNERS:
        path = os.path.join(out, f"dir_slice_{corner}.lib")
        if os.path.isfile(path):
            supply_pins(report, path)

    # VIEWS
    written = 0
    for view, marker in views.items():
        path = os.path.join(out, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            report.fail(f"{view} was not written")
            continue
        if marker is not None:
            with open(path, errors="replace") as handle:
                if marker not in handle.read():
                    report.fail(f"{view} holds no '{marker}'")
                    continue
        written += 1
        report.say(f"handoff: {view} {os.path.getsize(path)} bytes")
    if written == len(views):
        run_openroad(report, root, logs, "read", "handoff_read.tcl", base)
    check_abstract(report, out, logs)
    check_models(report, out)

    report.say(f"{'FAIL' if report.failures else 'PASS'} handoff: {written} of {len(views)} views in {out}, "
               f"{report.failures} failures")
    with open(os.path.join(out, "handoff.txt"), "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
