"""Study L1 (runs/l1_leaf_delays.rst): summary of the measure mode of runs/l1_leaf.tcl.

Usage: python3 runs/l1_summary.py leaf.txt
Drivers whose clock input arrives after 200 ps are taken as clk's (ring_clk's arrive near 100 ps).
"""
import collections
import statistics
import sys


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


rows = [line.split() for line in open(sys.argv[1])]
clk = [row for row in rows if float(row[3]) > 200]
print(f"{len(rows)} drivers, {len(clk)} on clk")
inputs = [float(row[3]) for row in clk]
delays = [float(row[5]) - float(row[3]) for row in clk]
sinks = [float(row[5]) for row in clk]
for label, values in (("at the driver's input", inputs), ("driver's delay to its registers", delays),
                      ("at the registers", sinks)):
    print(f"{label}: min {min(values):.1f} p5 {quantile(values, 0.05):.1f} median {quantile(values, 0.5):.1f} "
          f"p95 {quantile(values, 0.95):.1f} max {max(values):.1f} sd {statistics.pstdev(values):.1f}")
print(f"correlation of input arrival and delay {statistics.correlation(inputs, delays):.2f}")
by_master = collections.defaultdict(list)
for row, delay in zip(clk, delays):
    by_master[row[1].split("_")[0]].append(delay)
for master in sorted(by_master):
    print(f"{master}: {len(by_master[master])} drivers, mean delay {statistics.mean(by_master[master]):.1f}")
sizes = collections.Counter(int(row[2]) for row in rows)
print(f"groups of 1 to 4 registers: {sum(sizes[n] for n in range(1, 5))} of {len(rows)}")
