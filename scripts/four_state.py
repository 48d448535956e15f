#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", help="folder that holds the design's files, when it is not the repository")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    rtl_root = os.path.abspath(args.rtl_root or root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    lines = []

    def finish(passed, message):
        lines.append(f"{'PASS' if passed else 'FAIL'} four-state: {message}")
        print(lines[-1])
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if passed else 1

    # SOURCES
    with open(os.path.join(root, args.design)) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl_root, path) for path in design["files"]]
    sources.append(os.path.join(root, "tb", "dir_slice_tb_pkg.sv"))
    sources += [os.path.join(root, "tb", "macros", f"{macro}.sv") for macro in design["macros"]]
    sources.append(os.path.join(root, "scripts", "four_state_tb.sv"))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        return finish(False, f"missing {' '.join(missing)}")

    # BUILD
    image = os.path.join(out, "four_state.vvp")
    build_log = os.path.join(out, "build.log")
    if os.path.exists(image):
        os.remove(image)
    try:
        with open(build_log, "w") as log:
            built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb", *sources],
                                   stdout=log, stderr=subprocess.STDOUT, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        return finish(False, f"Icarus cannot run: {error}")
    if built.returncode != 0 or not os.path.exists(image):
        with open(build_log) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()]
        lines.extend(errors[:20])
        print("\n".join(errors[:20]))
        return finish(False, f"Icarus cannot build the design (log {build_log})")

    # RUN
    run_log = os.path.join(out, "simulation.log")
    try:
        with open(run_log, "w") as log:
            ran = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return finish(False, f"the simulation did not finish: {error}")
    with open(run_log) as log:
        output = [line.rstrip() for line in log]
    for line in output:
        if line.startswith("FOUR STATE"):
            lines.append(line)
            print(line)
    verdicts = [line for line in output if line in ("FOUR STATE PASS", "FOUR STATE FAIL")]
    if ran.returncode != 0 or verdicts != ["FOUR STATE PASS"]:
        return finish(False, f"a control output is unknown or the run did not complete (log {run_log})")
    return finish(True, "no control output is unknown after reset")


if __name__ == "__main__":
    sys.exit(main())
