import csv
import os
import sys
from collections import defaultdict

import odb

# Metal1 sites of a grid solve: runs of rail pieces on one rail whose current density is within SITE_FLOOR of
# the worst, with the supply-pin cover of the rail around them and their distance to the rail's stacks and to
# the nearest Metal5 strap of the same net.
EM_FRACTION = 0.35
RAIL_WIDTH_UM = 0.44
MERGE_UM = 3.0
COVER_REACH_UM = 60.0
SITES = 12


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def lef_limit(path, layer_name):
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and layer == layer_name:
                return float(words[2])
    stop(f"{path}: no DCCURRENTDENSITY for {layer_name}")


def peak_ratio(path):
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) == 2 and words[0] == "ratio":
                return float(words[1])
    stop(f"{path}: no ratio line")


def union_length(spans, low, high):
    covered = 0.0
    end = low
    for start, stop_x in sorted(spans):
        start = max(start, end)
        stop_x = min(stop_x, high)
        if stop_x > start:
            covered += stop_x - start
            end = stop_x
    return covered


def main():
    if len(sys.argv) != 4:
        stop("usage: grid_sites.py RUN_FOLDER PEAK_POWER NET")
    folder, power_path, net_name = sys.argv[1:]
    scale = peak_ratio(power_path)
    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    bar = EM_FRACTION * lef_limit(lef, "Metal1") * RAIL_WIDTH_UM

    # RAIL PIECES
    pieces = defaultdict(list)
    path = os.path.join(folder, "ir", f"{net_name}.current.csv")
    with open(path, newline="") as table:
        rows = csv.reader(table)
        next(rows)
        for row in rows:
            if row[0].strip() != "Metal1" or row[3].strip() != "Metal1":
                continue
            y0, y1 = float(row[2]), float(row[5])
            if y0 != y1:
                continue
            ratio = scale * abs(float(row[6])) * 1000.0 / bar
            x0, x1 = sorted((float(row[1]), float(row[4])))
            pieces[y0].append((x0, x1, ratio))
    if not pieces:
        stop(f"{path}: no Metal1 rail pieces")

    # SITES
    sites = []
    for y, items in pieces.items():
        items.sort()
        current = None
        for x0, x1, ratio in items:
            if ratio < 0.5:
                continue
            if current and x0 - current[1] <= MERGE_UM and abs(ratio - current[2]) < 0.02:
                current[1] = x1
                current[2] = max(current[2], ratio)
            else:
                if current:
                    sites.append((current[2], y, current[0], current[1]))
                current = [x0, x1, ratio]
        if current:
            sites.append((current[2], y, current[0], current[1]))
    sites.sort(reverse=True)
    kept = []
    for site in sites:
        if all(abs(site[1] - other[1]) > 0.1 or abs(site[2] - other[2]) > COVER_REACH_UM for other in kept):
            kept.append(site)
        if len(kept) == SITES:
            break

    # LAYOUT
    db = odb.dbDatabase.create()
    odb.read_db(db, os.path.join(folder, "layout", "final.odb"))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    net = block.findNet(net_name)
    stacks = defaultdict(list)
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia()
                if via is not None and via.getName().startswith("via1_2_"):
                    stacks[round((box.yMin() + box.yMax()) / 2 / dbu, 2)].append((box.xMin() + box.xMax()) / 2 / dbu)
            elif box.getTechLayer().getName() == "Metal5" and box.getDX() > box.getDY() and box.getDY() >= 4 * dbu:
                straps.append(((box.yMin() + box.yMax()) / 2 / dbu, box.xMin() / dbu, box.xMax() / dbu))

    # Cells whose supply pin has several rectangles on the rail: their pin node joins the rectangles.
    cover = defaultdict(list)
    windows = [(y, x0 - COVER_REACH_UM, x1 + COVER_REACH_UM) for _, y, x0, x1 in kept]
    for inst in block.getInsts():
        box = inst.getBBox()
        low_y, high_y = box.yMin() / dbu, box.yMax() / dbu
        low_x, high_x = box.xMin() / dbu, box.xMax() / dbu
        near = [w for w in windows if low_y - 0.5 <= w[0] <= high_y + 0.5 and high_x >= w[1] and low_x <= w[2]]
        if not near:
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getNet().getName() != net_name:
                continue
            transform = inst.getTransform()
            centres = []
            for mpin in iterm.getMTerm().getMPins():
                for geometry in mpin.getGeometry():
                    point = odb.Point((geometry.xMin() + geometry.xMax()) // 2, (geometry.yMin() + geometry.yMax()) // 2)
                    transform.apply(point)
                    centres.append((point.x() / dbu, point.y() / dbu))
            if len(centres) < 2:
                continue
            xs = [x for x, _ in centres]
            for w in near:
                cover[w[0]].append((min(xs), max(xs)))

    print(f"{net_name} Metal1 sites of {folder}, ratio to the bar at peak (x {scale:.4f})")
    print(f"{'ratio':>6} {'rail y':>8} {'x from':>8} {'x to':>8} {'cover':>6} {'west':>6} {'east':>6} {'strap':>6}")
    for ratio, y, x0, x1 in kept:
        rail_stacks = stacks.get(round(y, 2), [])
        west = max([x for x in rail_stacks if x <= x0], default=None)
        east = min([x for x in rail_stacks if x >= x1], default=None)
        covered = union_length(cover[y], x0 - COVER_REACH_UM, x1 + COVER_REACH_UM)
        share = covered / (x1 - x0 + 2 * COVER_REACH_UM)
        over = [abs(strap_y - y) for strap_y, strap_low, strap_high in straps if strap_low <= x0 and strap_high >= x1]
        nearest = min(over) if over else None
        text = lambda value: "-" if value is None else f"{value:.1f}"
        print(f"{ratio:6.3f} {y:8.2f} {x0:8.2f} {x1:8.2f} {share:6.0%} "
              f"{text(None if west is None else x0 - west):>6} {text(None if east is None else east - x1):>6} {text(nearest):>6}")


main()
