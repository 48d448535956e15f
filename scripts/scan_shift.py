#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

CHAINS = 16
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
THREADS = 3

# The kit's ICG is a latch_posedge_precontrol cell described by a statetable, which read_liberty
# leaves out. The latch is open while CLK is low and GCLK is CLK gated by the latched enable.
CLOCK_GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def check(self, condition, passed, failed):
        if condition:
            self.say(f"PASS {passed}")
        else:
            self.say(f"FAIL {failed}")
            self.failures += 1
        return condition

    def stop(self, message):
        self.say(f"FAIL {message}")
        self.failures += 1
        self.close()
        sys.exit(1)

    def close(self):
        verdict = "FAIL" if self.failures else "PASS"
        self.say(f"{verdict} scan shift: {self.failures} failures")
        with open(self.path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def run(report, command, log, timeout, env=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            report.stop(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            report.stop(f"{command[0]} cannot run: {error}")
    return result.returncode


def cell_models(report, out):
    # Functional models of every standard cell flavour that the flow reads.
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    commands = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                report.stop(f"no {group} {threshold} Liberty file in {platform}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = os.path.join(out, "cells.v")
    commands.append(f"write_verilog -noattr {models}")
    status = run(report, ["yosys", "-q", "-p", "; ".join(commands)], os.path.join(out, "cells.log"), 600)
    if status != 0 or not os.path.exists(models):
        report.stop(f"yosys could not write the cell models (log {out}/cells.log)")
    return models


def read_chains(report, path):
    if not os.path.exists(path):
        report.stop(f"the chain trace wrote no {path}")
    chains = {}
    unchained = None
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "chain":
                continue
            if fields[0] == "unchained":
                unchained = int(fields[1])
            elif fields[0] == "end":
                complete = True
            elif fields[0].isdigit() and len(fields) == 6:
                chains[int(fields[0])] = {"domain": fields[1], "flops": int(fields[2]), "inversions": int(fields[3])}
            else:
                report.stop(f"unreadable line in {path}: {line.strip()}")
    if not complete or unchained is None or sorted(chains) != list(range(CHAINS)):
        report.stop(f"the chain trace in {path} is incomplete")
    return chains, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    report = Report(os.path.abspath(args.report))
    report.say(f"scan shift simulation of {args.odb}")
    if not os.path.exists(args.odb):
        report.stop(f"no database {args.odb}")

    # NETLIST AND CHAINS FROM THE DATABASE
    env = dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_OUT=out, PROJECT_DIR=root)
    trace_log = os.path.join(out, "chains.log")
    status = run(report, ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(root, "scripts", "scan_chains.tcl")],
                 trace_log, 900, env)
    if status != 0:
        report.stop(f"the chain trace failed (exit {status}, log {trace_log})")
    with open(trace_log) as handle:
        for line in handle:
            if line.startswith("Scan: FAIL"):
                report.say("FAIL scan: " + line[len("Scan: FAIL "):].strip())
                report.failures += 1
    chains, unchained = read_chains(report, os.path.join(out, "chains.txt"))
    netlist = os.path.join(out, "dir_slice.v")

    # MODELS
    models = [cell_models(report, out)]
    with open(netlist) as handle:
        text = handle.read()
    used = set(re.findall(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(", text, re.MULTILINE)) - {"input", "output", "wire", "inout"}
    gates = sorted(name for name in used if name.startswith("ICG"))
    gate_models = os.path.join(out, "clock_gates.v")
    with open(gate_models, "w") as handle:
        for name in gates:
            handle.write(CLOCK_GATE_MODEL.format(name=name))
    models.append(gate_models)
    with open(os.path.join(root, "design.json")) as handle:
        macros = json.load(handle)["macros"]
    for macro in macros:
        model = os.path.join(root, "tb", "macros", f"{macro}.sv")
        if not os.path.exists(model):
            report.stop(f"no simulation model {model}")
        models.append(model)
    defined = set()
    for model in models:
        with open(model) as handle:
            defined |= set(re.findall(r"^module\s+([A-Za-z0-9_]+)", handle.read(), re.MULTILINE))
    missing = sorted(used - defined)
    if missing:
        report.stop(f"no model for {', '.join(missing)}")

    # BUILD AND RUN
    # The C++ is compiled without optimization: the shift itself takes about a second, and the
    # build is five times faster.
    bench = os.path.join(root, "scripts", "scan_shift_tb.sv")
    objects = os.path.join(out, "obj")
    build_log = os.path.join(out, "build.log")
    status = run(report, ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
                          "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                          "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                          "--top-module", "scan_shift_tb", "-Mdir", objects, *models, netlist, bench],
                 build_log, 3600)
    if status != 0:
        report.stop(f"Verilator could not build the bench (log {build_log})")
    longest = max(chain["flops"] for chain in chains.values())
    sim_log = os.path.join(out, "simulation.log")
    lengths = [f"+chain_length_{index}={chain['flops']}" for index, chain in chains.items() if chain["flops"] > 0]
    status = run(report, [os.path.join(objects, "Vscan_shift_tb"), f"+max_length={max(longest, 1)}", *lengths],
                 sim_log, 1800)
    if status != 0:
        report.stop(f"the simulation stopped with exit {status} (log {sim_log})")

    # RESULTS
    results = {}
    done = False
    with open(sim_log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (-?\d+) steady (\d) (\d) compared (\d+) errors (\d+)", line)
            if match:
                values = [int(value) for value in match.groups()]
                results[values[0]] = dict(zip(("length", "steady_zero", "steady_one", "compared", "errors"), values[1:]))
            elif line.startswith("SCAN DONE"):
                done = True
            elif line.startswith("SCAN: "):
                report.say(line.strip())
    if not done or sorted(results) != list(range(CHAINS)):
        report.stop(f"the simulation did not report every chain (log {sim_log})")

    report.say("chain domain flops inversions simulated_length compared errors")
    for index in range(CHAINS):
        chain = chains[index]
        result = results[index]
        report.say(f"{index} {chain['domain']} {chain['flops']} {chain['inversions']} {result['length']} "
                   f"{result['compared']} {result['errors']}")
    for index in range(CHAINS):
        chain = chains[index]
        result = results[index]
        # A zero pushed through the chain comes out inverted once for every flop and inverter.
        polarity = chain["inversions"] % 2
        report.check(result["length"] == chain["flops"] and chain["flops"] > 0,
                     f"scan chain {index}: length {result['length']} in simulation equals the database's {chain['flops']} flops",
                     f"scan chain {index}: length {result['length']} in simulation, {chain['flops']} flops in the database")
        report.check(result["steady_zero"] == polarity and result["steady_one"] == 1 - polarity,
                     f"scan chain {index}: flush of zeros and ones reads {polarity} and {1 - polarity}",
                     f"scan chain {index}: flush reads {result['steady_zero']} and {result['steady_one']}, "
                     f"expected {polarity} and {1 - polarity} after {chain['inversions']} inversions")
        report.check(result["errors"] == 0 and result["compared"] > chain["flops"],
                     f"scan chain {index}: {result['compared']} pattern bits shifted through without error",
                     f"scan chain {index}: {result['errors']} errors in {result['compared']} pattern bits")
    report.check(unchained == 0, "scan: every scan flop is in a chain", f"scan: {unchained} scan flops are in no chain")
    report.say(f"scan flops in chains: {sum(chain['flops'] for chain in chains.values() if chain['flops'] > 0)}")
    report.close()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
