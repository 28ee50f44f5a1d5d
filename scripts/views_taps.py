#!/usr/bin/env python3
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef import read_macro  # noqa: E402


def log_value(path, label):
    found = re.search(rf"^{label}\s*:\s*([-0-9.e+]+)", open(path).read(), re.M)
    if not found:
        sys.exit(f"no '{label}' in {path}")
    return float(found.group(1))


def main():
    run, lef = sys.argv[1:3]
    size, pins, obs = read_macro(open(lef).read().split("\n"))
    width, height = (value / 1000 for value in size)
    failed = False
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        sys.exit(f"TAPS FAIL missing {report}")
    power = json.load(open(report))["figures"]["power_mw"] / 1000
    volts = log_value(os.path.join(run, "ir", "VDD.log"), "Supply voltage")
    total = power / volts
    print(f"TAPS sign-off power {1000 * power:.2f} mW at {volts:.2f} V, {1000 * total:.2f} mA a rail")
    for net in ("VDD", "VSS"):
        table = os.path.join(run, "ir", f"{net}.current.csv")
        log = os.path.join(run, "ir", f"{net}.log")
        for path in (table, log):
            if not os.path.isfile(path):
                sys.exit(f"TAPS FAIL missing {path}")
        taps = sorted((tuple(value / 1000 for value in box) for layer, box in pins[net][2] if layer == "TopMetal1"),
                      key=lambda box: (-box[1], box[0]))
        if len(taps) != 5:
            sys.exit(f"TAPS FAIL {net} has {len(taps)} TopMetal1 taps in {lef}")

        # The current of a tap is that of every grid branch with exactly one end on the tap's TopMetal1. The
        # solver writes magnitudes only, so their sum is held to the rail's total current below.
        currents = [0.0] * len(taps)
        with open(table, newline="") as rows:
            for row in csv.DictReader(rows):
                ends = [(row["Node0 Layer"], float(row["Node0 X location"]), float(row["Node0 Y location"])),
                        (row["Node1 Layer"], float(row["Node1 X location"]), float(row["Node1 Y location"]))]
                for index, (x_low, y_low, x_high, y_high) in enumerate(taps):
                    inside = [layer == "TopMetal1" and x_low <= x <= x_high and y_low <= y <= y_high for layer, x, y in ends]
                    if inside[0] != inside[1]:
                        currents[index] += float(row["Current"])
        for (x_low, y_low, x_high, y_high), current in zip(taps, currents):
            edge = "north" if y_high >= height else "south"
            x = (x_low + x_high) / 2
            print(f"TAPS {net} {edge} x {x:8.2f} um ({x / width:.3f} of the width): {1000 * current:6.2f} mA, "
                  f"{100 * current / total:4.1f}% of the rail")
        share = sum(currents) / total
        print(f"TAPS {net} sum {1000 * sum(currents):.2f} mA")
        if abs(share - 1) > 0.01:
            print(f"TAPS FAIL {net}: the taps carry {100 * share:.1f}% of the rail's current")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
