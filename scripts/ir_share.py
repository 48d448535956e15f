# Worst static drop of each supply in sign-off's voltage files, against the block's share of the drop.
# Run as: openroad -python -no_init -exit scripts/ir_share.py --limit-pct 1.5 --report REPORT IR_FOLDER...
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_drop_map import read_drops  # noqa: E402

NETS = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("folders", nargs="+", help="sign-off ir folders, each with NET.voltage.csv and NET.log")
    args = parser.parse_args()

    lines = []
    failed = False
    for folder in args.folders:
        for net in NETS:
            voltage_csv = os.path.join(folder, f"{net}.voltage.csv")
            if not os.path.isfile(voltage_csv):
                lines.append(f"FAIL {net} {folder}: no voltage file")
                failed = True
                continue
            _, supply, points = read_drops(voltage_csv)
            x, y, drop_mv, instance = max(points, key=lambda point: point[2])
            drop_pct = 100 * drop_mv / (1000 * supply)
            verdict = "PASS" if drop_pct <= args.limit_pct else "FAIL"
            failed = failed or verdict == "FAIL"
            lines.append(f"{verdict} {net} {folder}: worst drop {drop_mv:.2f} mV, {drop_pct:.3f}% of {supply:g} V "
                         f"(share {args.limit_pct}%) at {instance} ({x:.1f}, {y:.1f})")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


main()
