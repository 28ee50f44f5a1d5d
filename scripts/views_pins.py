#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import west_pin_order  # noqa: E402
from views_lef import read_macro  # noqa: E402


DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    lef = sys.argv[1]
    size, pins, obs = read_macro(open(lef).read().split("\n"))
    width, height = size
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}

    # WEST EDGE
    # The block's position of each pin is its rank from the south on the west edge of the LEF.
    west = sorted((box[1] + box[3]) / 2 for direction, use, shapes in signals.values()
                  for layer, box in shapes if box[0] == 0)
    rank = {y: index for index, y in enumerate(west, start=1)}
    rows = [("Neighbour", "Block", "Pin", "Group", "Dir", "y (um)", "Layer")]
    differ = 0
    for position, (group, name) in enumerate(west_pin_order.pins(), start=1):
        if name not in signals:
            rows.append((str(position), "missing", name, group, "", "", ""))
            differ += 1
            continue
        direction, use, shapes = signals[name]
        layer, box = shapes[0]
        y = (box[1] + box[3]) / 2
        block = str(rank[y]) if box[0] == 0 else "not west"
        differ += block != str(position)
        rows.append((str(position), block, name, group, DIRECTIONS[direction], f"{y / 1000:.2f}", layer))
    print(table(rows))
    print()

    # NORTH EDGE
    north = sorted(((box[0] + box[2]) / 2, name, layer, direction)
                   for name, (direction, use, shapes) in signals.items() for layer, box in shapes if box[3] == height)
    rows = [("Position", "Pin", "Dir", "x (um)", "Layer")]
    rows += [(str(index), name, DIRECTIONS[direction], f"{x / 1000:.2f}", layer)
             for index, (x, name, layer, direction) in enumerate(north, start=1)]
    print(table(rows))

    if differ or len(west) + len(north) != len(signals):
        print(f"PINS FAIL {differ} west pins out of the neighbour's order, "
              f"{len(signals) - len(west) - len(north)} pins on neither edge", file=sys.stderr)
        sys.exit(1)
    print(f"PINS PASS {len(west)} west pins in the neighbour's order, {len(north)} north pins", file=sys.stderr)


if __name__ == "__main__":
    main()
