import csv
import json
import os
import sys
from collections import defaultdict

import odb

# BARS
EM_FRACTION = 0.35          # 70% of the LEF DC limit, derated by half for 15 years at 125 C, at peak power
IR_SCALE = 1.25
IR_SCALED_BAR_PCT = 2.0     # static drop at 1.25 times peak power, per rail
IR_RUN_BAR_PCT = 1.6        # the same bar held at peak power
POWER_AGREEMENT = 0.05      # own workload power against the sign-off figure
PEAK_POWER_KEYS = ("workload_mw", "peak_mw", "ratio")
WORST_PRINTED = 3
WORST_EXCERPT = 10
BUCKET = 50.0
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("grid_em: could not run")
    sys.exit(1)


# TECHNOLOGY LIMITS
def lef_limits(path):
    limits = {}
    kinds = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "TYPE" and layer:
                kinds[layer] = words[1]
            elif len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and layer:
                limits[layer] = float(words[2])
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return limits, kinds


# SHAPE INDEX
class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        x_low, y_low, x_high, y_high = box
        for i in range(int(x_low // BUCKET), int(x_high // BUCKET) + 1):
            for j in range(int(y_low // BUCKET), int(y_high // BUCKET) + 1):
                self.buckets[i, j].append((box, item))

    def near(self, x, y, reach=0.0):
        found = {}
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box, item in self.buckets.get((i, j), ()):
                    found[id(box)] = (box, item)
        return list(found.values())


def inside(box, x, y, slack=0.0015):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def grid_shapes(block, net, dbu):
    wires = defaultdict(Index)
    vias = defaultdict(Index)
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
            if box.isVia():
                # Via shapes sit relative to the via's origin. Their metal joins the wire index, since the
                # analysis also runs current across the enclosures of a stack.
                via = box.getBlockVia() or box.getTechVia()
                origin_x, origin_y = box.getViaXY()
                cut = None
                cuts = 0
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer.getType() == "CUT":
                        cut = layer.getName()
                        cuts += 1
                    else:
                        wires[layer.getName()].add(((origin_x + shape.xMin()) / dbu, (origin_y + shape.yMin()) / dbu,
                                                    (origin_x + shape.xMax()) / dbu, (origin_y + shape.yMax()) / dbu), None)
                if cut is None:
                    continue
                vias[cut].add(rect, (cuts, origin_x / dbu, origin_y / dbu))
            else:
                layer = box.getTechLayer().getName()
                wires[layer].add(rect, None)
    pins = Index()
    for iterm in net.getITerms():
        rect = iterm.getBBox()
        pins.add((rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu),
                 iterm.getInst().getName())
    return wires, vias, pins


# Width of the metal across a segment at one point: the union of the grid shapes there, across the
# segment's main direction. Overlapping shapes (a widened strap over its plain strap) count as one.
def width_at(index, x, y, across_y):
    candidates = [box for box, _ in index.near(x, y, 20.0)]
    if across_y:
        spans = [(box[1], box[3]) for box in candidates if box[0] <= x <= box[2]]
        position = y
    else:
        spans = [(box[0], box[2]) for box in candidates if box[1] <= y <= box[3]]
        position = x
    low = high = None
    for span in spans:
        if span[0] <= position <= span[1]:
            low = span[0] if low is None else min(low, span[0])
            high = span[1] if high is None else max(high, span[1])
    if low is None:
        return None
    grown = True
    while grown:
        grown = False
        for span in spans:
            if span[0] < low <= span[1] or span[0] <= high < span[1]:
                if span[0] < low or span[1] > high:
                    low = min(low, span[0])
                    high = max(high, span[1])
                    grown = True
    return high - low


def segment_width(index, x0, y0, x1, y1):
    across_y = abs(x1 - x0) >= abs(y1 - y0)
    widths = []
    for t in (0.001, 0.5, 0.999):
        width = width_at(index, x0 + t * (x1 - x0), y0 + t * (y1 - y0), across_y)
        if width is None:
            return None
        widths.append(width)
    return min(widths)


# CURRENT TABLE
def read_table(path, columns):
    try:
        with open(path, newline="") as table:
            rows = list(csv.reader(table))
    except OSError as error:
        stop(f"{path}: {error.strerror}")
    if not rows or [name.strip() for name in rows[0]] != columns:
        stop(f"{path}: header is not {','.join(columns)}")
    if len(rows) < 2:
        stop(f"{path}: no rows")
    return rows[1:]


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        stop(f"{path} line {line}: '{text}' is not a number")


# PEAK POWER
# The sign-off run's currents are those of the whole workload. make peak-power measures the workload and the
# peak window alike on the final netlist, and their ratio scales every current and the static drop to peak.
def read_peak_power(path):
    values = {}
    try:
        with open(path) as file:
            for index, line in enumerate(file, start=1):
                words = line.split()
                if len(words) == 2 and words[0] in PEAK_POWER_KEYS:
                    values[words[0]] = number(words[1], path, index)
                elif len(words) >= 2 and words[0] in ("window", "corner"):
                    values[words[0]] = line.strip()
    except OSError as error:
        stop(f"{path}: {error.strerror} (make peak-power writes it)")
    for key in PEAK_POWER_KEYS:
        if key not in values:
            stop(f"{path}: no {key} line")
        if not values[key] > 0.0:
            stop(f"{path}: {key} is {values[key]}")
    if abs(values["peak_mw"] / values["workload_mw"] / values["ratio"] - 1.0) > 1e-4:
        stop(f"{path}: ratio {values['ratio']} is not {values['peak_mw']} / {values['workload_mw']} mW")
    return values


def main():
    if len(sys.argv) < 3:
        stop("usage: grid_em.py SIGNOFF_OUTPUT PEAK_POWER [EXCERPT]")
    folder = sys.argv[1]
    power_path = sys.argv[2]
    excerpt_path = sys.argv[3] if len(sys.argv) > 3 else "build/grid_checks/grid_em.txt"
    odb_path = os.environ.get("GRID_ODB", os.path.join(folder, "layout", "final.odb"))
    lef_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")

    limits, kinds = lef_limits(lef_path)
    if not limits:
        stop(f"{lef_path}: no DCCURRENTDENSITY")

    # REPORT FIGURES
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        stop(f"{report_path}: {error}")
    figures = dict(report.get("figures", {}))
    for check in ("power", "ir"):
        for name, value in report.get("checks", {}).get(check, {}).get("figures", {}).items():
            if isinstance(value, (int, float)):
                figures.setdefault(name, value)
    for name in ("ir_drop_pct", "ir_drop_mv", "power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            stop(f"{report_path}: no figure {name}")
    run_drop_pct = figures["ir_drop_pct"]
    if run_drop_pct <= 0:
        stop(f"{report_path}: ir_drop_pct is {run_drop_pct}")
    supply_mv = figures["ir_drop_mv"] * 100.0 / run_drop_pct
    print(f"sign-off power {figures['power_mw']:.2f} mW (workload mean), "
          f"static drop {run_drop_pct:.3f}% ({figures['ir_drop_mv']:.2f} mV of {supply_mv:.0f} mV)")

    peak = read_peak_power(power_path)
    scale = peak["ratio"]
    power_line = (f"workload {peak['workload_mw']:.2f} mW, peak window {peak['peak_mw']:.2f} mW, "
                  f"ratio {scale:.4f} ({power_path})")
    print(f"peak power: {power_line}")
    if "window" in peak:
        print(f"peak power: {peak['window']}")
    agreement = peak["workload_mw"] / figures["power_mw"] - 1.0
    if abs(agreement) > POWER_AGREEMENT:
        stop(f"{power_path}: workload {peak['workload_mw']:.2f} mW against the sign-off run's "
             f"{figures['power_mw']:.2f} mW ({agreement:+.1%}), so it is not from the same netlist and corner")
    run_drop_pct *= scale

    # DATABASE
    if not os.path.exists(odb_path):
        stop(f"{odb_path}: no database")
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech = database.getTech()
    supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND") and net.getSWires()]
    if not supply_nets:
        stop(f"{odb_path}: no supply net with a grid")

    excerpt = [f"Generated by scripts/grid_em.py from {folder}; do not edit.", ""]
    ir_lines = []
    em_lines = []
    for net in sorted(supply_nets, key=lambda net: net.getName()):
        name = net.getName()
        ground = net.getSigType() == "GROUND"
        wires, vias, pins = grid_shapes(block, net, dbu)

        # STATIC DROP
        voltage_path = os.path.join(folder, "ir", f"{name}.voltage.csv")
        voltages = [number(row[5], voltage_path, line + 2) for line, row in enumerate(read_table(voltage_path, VOLTAGE_COLUMNS))]
        worst = max(voltages) if ground else min(voltages)
        run_drop_mv = worst * 1000.0 if ground else supply_mv - worst * 1000.0
        drop_mv = scale * run_drop_mv
        drop_pct = 100.0 * drop_mv / supply_mv
        scaled_pct = IR_SCALE * drop_pct
        line = (f"{name}: {len(voltages)} pins, worst {worst:.4f} V, drop {run_drop_mv:.2f} mV in the sign-off run, "
                f"{drop_mv:.2f} mV = {drop_pct:.3f}% at peak, "
                f"{scaled_pct:.3f}% at {IR_SCALE} times peak (bar {IR_SCALED_BAR_PCT}%)")
        print(f"IR {line}")
        ir_lines.append(line)
        if scaled_pct > IR_SCALED_BAR_PCT:
            fail(f"IR {name}: {scaled_pct:.3f}% at {IR_SCALE} times peak, bar {IR_SCALED_BAR_PCT}%")

        # SEGMENTS AND VIAS
        current_path = os.path.join(folder, "ir", f"{name}.current.csv")
        rows = read_table(current_path, CURRENT_COLUMNS)
        judged = defaultdict(list)
        via_currents = defaultdict(float)
        pin_rows = 0
        unmatched = []
        for line, row in enumerate(rows, start=2):
            layer0, layer1 = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = (number(row[i], current_path, line) for i in (1, 2, 4, 5))
            current_ma = scale * abs(number(row[6], current_path, line)) * 1000.0
            if layer0 not in kinds or layer1 not in kinds:
                stop(f"{current_path} line {line}: unknown layer {layer0} or {layer1}")
            if layer0 == layer1 and layer0 not in limits:
                stop(f"{current_path} line {line}: no DCCURRENTDENSITY for {layer0}")
            if layer0 == layer1:
                width = segment_width(wires[layer0], x0, y0, x1, y1)
                if width is None:
                    # A resistor into a cell or macro supply pin lies partly off the grid, on the pin's own metal.
                    if any(inside(box, x0, y0) or inside(box, x1, y1) for box, _ in pins.near(x0, y0) + pins.near(x1, y1)):
                        pin_rows += 1
                    else:
                        unmatched.append(f"line {line} {layer0} ({x0}, {y0}) to ({x1}, {y1})")
                    continue
                density = current_ma / width
                judged[layer0].append((density / (EM_FRACTION * limits[layer0]), density, current_ma, width,
                                       f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"))
            else:
                lower, upper = sorted((tech.findLayer(layer0), tech.findLayer(layer1)), key=lambda layer: layer.getNumber())
                cut = lower.getUpperLayer()
                if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper.getName():
                    stop(f"{current_path} line {line}: {layer0} and {layer1} are not neighbours")
                cut_name = cut.getName()
                if cut_name not in limits:
                    stop(f"{current_path} line {line}: no DCCURRENTDENSITY for {cut_name}")
                # The via under either node, the nearest by its origin where vias overlap. The analysis can
                # join one via to several nodes, so the rows of a via add up.
                found = None
                for x, y in ((x1, y1), (x0, y0)):
                    hits = [(abs(item[1] - x) + abs(item[2] - y), item)
                            for box, item in vias[cut_name].near(x, y) if inside(box, x, y)]
                    if hits:
                        found = min(hits)[1]
                        break
                if not found:
                    if any(inside(box, x0, y0) for box, _ in pins.near(x0, y0)):
                        pin_rows += 1
                    else:
                        unmatched.append(f"line {line} {cut_name} at ({x0}, {y0}) and ({x1}, {y1})")
                    continue
                via_currents[cut_name, found] += current_ma

        for (cut_name, (cuts, x, y)), current_ma in via_currents.items():
            density = current_ma / cuts
            judged[cut_name].append((density / (EM_FRACTION * limits[cut_name]), density, current_ma, cuts,
                                     f"({x:.2f}, {y:.2f})"))

        total = sum(len(items) for items in judged.values())
        print(f"EM {name}: {len(rows)} rows, {total} judged, {pin_rows} on cell or macro pins, {len(unmatched)} off the grid")
        if total == 0:
            fail(f"EM {name}: no segment or via judged")
        for item in unmatched[:5]:
            fail(f"EM {name}: no grid shape under {item}")
        if len(unmatched) > 5:
            fail(f"EM {name}: {len(unmatched) - 5} more rows off the grid")

        for layer in sorted(judged, key=lambda layer: tech.findLayer(layer).getNumber()):
            items = sorted(judged[layer], reverse=True)
            limit = limits[layer]
            cut_layer = kinds[layer] == "CUT"
            unit = "mA/cut" if cut_layer else "mA/um"
            over = [item for item in items if item[0] >= 1.0]
            print(f"EM {name} {layer}: {len(items)} {'vias' if cut_layer else 'segments'}, bar {EM_FRACTION * limit:.3f} {unit} "
                  f"({EM_FRACTION:.0%} of {limit:g}), worst ratio {items[0][0]:.3f}, {len(over)} over")
            for ratio, density, current_ma, size, place in items[:WORST_PRINTED]:
                size_text = f"{size} cuts" if cut_layer else f"{size:.2f} um"
                print(f"    {current_ma:.4f} mA, {size_text}, {density:.4f} {unit}, ratio {ratio:.3f} at {place}")
            for ratio, density, current_ma, size, place in over[:5]:
                fail(f"EM {name} {layer}: {density:.4f} {unit} at {place}, ratio {ratio:.3f} to the bar")
            if len(over) > 5:
                fail(f"EM {name} {layer}: {len(over) - 5} more over the bar")

        worst_items = sorted(((item, layer) for layer, items in judged.items() for item in items), reverse=True)
        em_lines.append(f"{name}, worst {WORST_EXCERPT} of {total} segments and vias:")
        for (ratio, density, current_ma, size, place), layer in worst_items[:WORST_EXCERPT]:
            cut_layer = kinds[layer] == "CUT"
            size_text = f"{size} cuts" if cut_layer else f"{size:.2f} um"
            unit = "mA/cut" if cut_layer else "mA/um"
            em_lines.append(f"  {layer:10} {current_ma:9.4f} mA  {size_text:>10}  {density:8.4f} {unit}  "
                            f"ratio {ratio:.3f}  {place}")

    # RUN FIGURE
    line = f"sign-off figure {figures['ir_drop_pct']:.3f}%, {run_drop_pct:.3f}% at peak (bar {IR_RUN_BAR_PCT}%)"
    print(f"IR {line}")
    if run_drop_pct > IR_RUN_BAR_PCT:
        fail(f"IR sign-off figure at peak {run_drop_pct:.3f}%, bar {IR_RUN_BAR_PCT}%")

    # EXCERPT
    excerpt += [f"Sign-off power {figures['power_mw']:.2f} mW (workload mean). Own power measurement: {power_line}.",
                f"{peak.get('window', 'window not stated')}. Every current and the static drop are the sign-off "
                f"run's times {scale:.4f}.", ""]
    excerpt += [f"Static drop {run_drop_pct:.3f}% at peak "
                f"(bar {IR_RUN_BAR_PCT}%).", "", "Static drop per rail:"]
    excerpt += [f"  {item}" for item in ir_lines] + ["", "Electromigration, density against "
                f"{EM_FRACTION:.0%} of the LEF DC limit (ratio 1 is the bar):"] + em_lines
    excerpt += ["", f"{len(failures)} failed"] + [f"  {item}" for item in failures]
    os.makedirs(os.path.dirname(excerpt_path) or ".", exist_ok=True)
    with open(excerpt_path, "w") as file:
        file.write("\n".join(excerpt) + "\n")
    print(f"excerpt in {excerpt_path}")

    print(f"grid_em: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
