#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import time

MODULE_FILES = ["dir_pkg.sv", "way_sram.sv", "directory_cache.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-root", help="folder that holds the design's files, when it is not the repository")
    parser.add_argument("--design", default="design.json", help="design file that lists the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seeds", default="1,2", help="comma-separated seeds, one run each")
    parser.add_argument("--cycles", type=int, default=20000)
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

    # SOURCES
    with open(os.path.join(root, args.design)) as handle:
        design = json.load(handle)
    by_name = {os.path.basename(path): os.path.join(rtl_root, path) for path in design["files"]}
    sources = [by_name.get(name, name) for name in MODULE_FILES]
    sources.append(os.path.join(root, "tb", "macros", "fakeram_256x64.sv"))
    sources.append(os.path.join(root, "tests", "directory_cache_tb.sv"))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        return finish(False, f"missing {' '.join(missing)}")

    # BUILD
    image = os.path.join(out, "directory_cache_tb.vvp")
    build_log = os.path.join(out, "build.log")
    if os.path.exists(image):
        os.remove(image)
    try:
        with open(build_log, "w") as log:
            built = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "directory_cache_tb", *sources],
                                   stdout=log, stderr=subprocess.STDOUT, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        return finish(False, f"Icarus cannot run: {error}")
    if built.returncode != 0 or not os.path.exists(image):
        with open(build_log) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()]
        lines.extend(errors[:20])
        print("\n".join(errors[:20]))
        return finish(False, f"Icarus cannot build directory_cache_tb (log {build_log})")

    # RUNS
    seeds = [seed for seed in args.seeds.split(",") if seed]
    failed = []
    for seed in seeds:
        run_log = os.path.join(out, f"seed_{seed}.log")
        try:
            with open(run_log, "w") as log:
                ran = subprocess.run(["vvp", "-n", image, f"+seed={seed}", f"+cycles={args.cycles}"],
                                     stdout=log, stderr=subprocess.STDOUT, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            lines.append(f"FAIL directory_cache_tb seed {seed}: the simulation did not finish: {error}")
            print(lines[-1])
            failed.append(seed)
            continue
        with open(run_log) as log:
            output = [line.rstrip() for line in log]
        kept = [line for line in output if line.startswith(("MISMATCH", "  ", "COVER", "PASS", "FAIL"))]
        lines.extend(kept)
        print("\n".join(kept))
        verdicts = [line for line in output if line.startswith(("PASS directory_cache_tb", "FAIL directory_cache_tb"))]
        if ran.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("PASS"):
            failed.append(seed)

    if failed:
        return finish(False, f"directory_cache failed seed {', '.join(failed)} of {len(seeds)}")
    return finish(True, f"directory_cache passed {len(seeds)} seeds of {args.cycles} cycles")


if __name__ == "__main__":
    sys.exit(main())
