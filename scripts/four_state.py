#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys


MERGE_BLOCK = """  always_comb begin
    cmd[0] = command_first;
    cmd[0].line[SET_BITS-1:0] = command_second.line[SET_BITS-1:0];
    cmd[0].home = command_second.home;
    cmd[0].fill.dst = command_first.fill.src;
    cmd[1] = command_second;
    cmd[1].fill.dst = command_second.fill.src;
  end
"""

MERGE_FORM = """  mem_request_t four_state_cmd_first, four_state_cmd_second;
  always_comb begin
    four_state_cmd_first = command_first;
    four_state_cmd_first.line[SET_BITS-1:0] = command_second.line[SET_BITS-1:0];
    four_state_cmd_first.home = command_second.home;
    four_state_cmd_first.fill.dst = command_first.fill.src;
    four_state_cmd_second = command_second;
    four_state_cmd_second.fill.dst = command_second.fill.src;
    cmd[0] = four_state_cmd_first;
    cmd[1] = four_state_cmd_second;
  end
"""

# The spec revision's line buffer writes the revision field of one fill header. Its Icarus form
# writes the whole element, built from what the element would hold after the allocation's write
# of the same edge, so a same-line allocation and revision write keep the original's outcome (the
# allocated header with the new revision), and a write to an unknown line is dropped in both.
REVISION_BLOCK = """  always_ff @(posedge clk) begin
    if (fill_alloc_valid) begin
      fill_header[fill_alloc_line] <= fill_alloc_header;
    end
    if (revision_write) begin
      fill_header[revision_line].revision <= revision_value;
    end
  end
"""

REVISION_FORM = """  egress_msg_t four_state_revised;
  always_comb begin
    four_state_revised = (fill_alloc_valid && fill_alloc_line == revision_line) ?
                         fill_alloc_header : fill_header[revision_line];
    four_state_revised.revision = revision_value;
  end
  always_ff @(posedge clk) begin
    if (fill_alloc_valid) begin
      fill_header[fill_alloc_line] <= fill_alloc_header;
    end
    if (revision_write) begin
      fill_header[revision_line] <= four_state_revised;
    end
  end
"""

# Each form: the file, the block, its Icarus form, and the construct whose presence makes the
# block required (None: required in every revision).
FORMS = [
    ("protocol_engine.sv", MERGE_BLOCK, MERGE_FORM, None,
     "cmd merge through local variables"),
    ("line_buffer.sv", REVISION_BLOCK, REVISION_FORM, "fill_header[revision_line].revision",
     "fill header's revision written as a whole element"),
]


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

    # ICARUS FORM
    # Icarus 13 cannot build an assignment to a field of one element of an unpacked array: it
    # aborts (elab_lval.cc:1277) on protocol_engine.sv's merge of the two memory commands into its
    # cmd output, and rejects the spec revision's write of one fill header's revision field in
    # line_buffer.sv. The run reads copies of those files in which each such block is replaced by
    # the same logic on whole elements (FORMS). The check fails when a file does not hold its
    # block exactly once where the block is required.
    copy_dir = os.path.join(out, "icarus_form")
    os.makedirs(copy_dir, exist_ok=True)
    for name, block, form, trigger, what in FORMS:
        found = [path for path in sources if os.path.basename(path) == name]
        if len(found) != 1:
            return finish(False, f"{name} is not among the design's files exactly once")
        source = found[0]
        with open(source) as handle:
            text = handle.read()
        if trigger is not None and trigger not in text:
            continue
        if text.count(block) != 1:
            return finish(False, f"the block of {name} that the Icarus form replaces ({what}) is not there exactly once")
        copy = os.path.join(copy_dir, name)
        with open(copy, "w") as handle:
            handle.write(text.replace(block, form))
        sources[sources.index(source)] = copy
        lines.append(f"Icarus form: {source} read as {copy} ({what})")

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
