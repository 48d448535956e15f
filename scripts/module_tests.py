#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

# Each test names the design's files that it builds, the macro models of tb/macros and whether its runs are seeded.
MODULE_TESTS = {
    "directory_cache": {
        "files": ["dir_pkg.sv", "way_sram.sv", "directory_cache.sv"],
        "macros": ["fakeram_256x64.sv"],
        "seeded": True,
    },
    "ring_registers": {
        "files": ["synchronizer.sv", "reset_synchronizer.sv", "ring_node.sv", "ring_registers.sv"],
        "macros": [],
        "seeded": False,
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", help="folder that holds the design's files, when it is not the repository")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seeds", default="1,2", help="comma-separated seeds, one run each")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--tests", default=",".join(MODULE_TESTS), help="comma-separated module tests to run")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    rtl_root = os.path.abspath(args.rtl_root or root)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    lines = []
    start = time.monotonic()

    def finish(passed, message):
        lines.append(f"{'PASS' if passed else 'FAIL'} module tests: {message} ({time.monotonic() - start:.0f} s)")
        print(lines[-1])
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return 0 if passed else 1

    names = [name for name in args.tests.split(",") if name]
    unknown = [name for name in names if name not in MODULE_TESTS]
    if unknown or not names:
        return finish(False, f"no module test named {' '.join(unknown) or 'in --tests'}")

    with open(os.path.join(root, args.design)) as handle:
        design = json.load(handle)
    by_name = {os.path.basename(path): os.path.join(rtl_root, path) for path in design["files"]}

    seeds = [seed for seed in args.seeds.split(",") if seed]
    results = []
    for name in names:
        test = MODULE_TESTS[name]
        top = f"{name}_tb"

        # SOURCES
        sources = [by_name.get(file, file) for file in test["files"]]
        sources += [os.path.join(root, "tb", "macros", model) for model in test["macros"]]
        sources.append(os.path.join(root, "tests", f"{top}.sv"))
        missing = [path for path in sources if not os.path.exists(path)]
        if missing:
            return finish(False, f"missing {' '.join(missing)}")

        # BUILD
        image = os.path.join(out, f"{top}.vvp")
        build_log = os.path.join(out, f"{name}_build.log")
        if os.path.exists(image):
            os.remove(image)
        try:
            with open(build_log, "w") as log:
                built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", top, *sources],
                                       stdout=log, stderr=subprocess.STDOUT, timeout=120)
        except (OSError, subprocess.TimeoutExpired) as error:
            return finish(False, f"Icarus cannot run: {error}")
        if built.returncode != 0 or not os.path.exists(image):
            with open(build_log) as log:
                errors = [line.rstrip() for line in log if "error" in line.lower()]
            lines.extend(errors[:20])
            print("\n".join(errors[:20]))
            return finish(False, f"Icarus cannot build {top} (log {build_log})")

        # RUNS
        if test["seeded"]:
            runs = [(f"seed {seed}", [f"+seed={seed}", f"+cycles={args.cycles}"]) for seed in seeds]
        else:
            runs = [("run", [])]
        failed = []
        for label, plusargs in runs:
            run_log = os.path.join(out, f"{name}_{label.replace(' ', '_')}.log")
            try:
                with open(run_log, "w") as log:
                    ran = subprocess.run(["vvp", "-n", image, *plusargs],
                                         stdout=log, stderr=subprocess.STDOUT, timeout=300)
            except (OSError, subprocess.TimeoutExpired) as error:
                lines.append(f"FAIL {top} {label}: the simulation did not finish: {error}")
                print(lines[-1])
                failed.append(label)
                continue
            with open(run_log) as log:
                output = [line.rstrip() for line in log]
            kept = [line for line in output if line.startswith(("MISMATCH", "  ", "COVER", "PASS", "FAIL"))]
            lines.extend(kept)
            print("\n".join(kept))
            verdicts = [line for line in output if line.startswith((f"PASS {top}", f"FAIL {top}"))]
            if ran.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("PASS"):
                failed.append(label)

        if not test["seeded"]:
            results.append((not failed, f"{name} {'failed' if failed else 'passed'}"))
        elif failed:
            results.append((False, f"{name} failed {', '.join(failed)} of {len(seeds)}"))
        else:
            results.append((True, f"{name} passed {len(seeds)} seeds of {args.cycles} cycles"))

    return finish(all(passed for passed, _ in results), "; ".join(message for _, message in results))


if __name__ == "__main__":
    sys.exit(main())
