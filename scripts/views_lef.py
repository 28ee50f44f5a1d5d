#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import west_pin_order  # noqa: E402

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
TAPS = {"north": [1 / 6, 1 / 2, 5 / 6], "south": [1 / 3, 2 / 3]}
TAP_REACH = 30.0  # half the TopMetal1 strap pitch of a rail, in um
DBU = 1000


def microns(value):
    return round(float(value) * DBU)


def text_of(value):
    return f"{value / DBU:g}"


def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = microns(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def read_macro(lines):
    """The macro's size, its pins as {name: (direction, use, [(layer, box)])} and the line span of OBS."""
    size = None
    pins = {}
    obs = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (microns(words[1]), microns(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL", []]
        elif pin and words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif pin and words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][2].append((layer, tuple(microns(value) for value in words[1:5])))
        elif words == ["END", pin]:
            pin = None
        elif words[0] == "OBS":
            obs = [number, None]
        elif obs and obs[1] is None and words == ["END"]:
            obs[1] = number
    return size, pins, obs


def obstruction(width, height, cuts):
    """The outline less the cut boxes, as rectangles from a sweep over x."""
    xs = sorted({0, width} | {x for box in cuts for x in (box[0], box[2])})
    slabs = []
    for x_low, x_high in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in cuts if box[0] <= x_low and box[2] >= x_high)
        gaps = []
        y = 0
        for y_low, y_high in spans:
            if y_low > y:
                gaps.append((y, y_low))
            y = max(y, y_high)
        if y < height:
            gaps.append((y, height))
        if slabs and slabs[-1][1] == x_low and slabs[-1][2] == gaps:
            slabs[-1][1] = x_high
        else:
            slabs.append([x_low, x_high, gaps])
    return [(x_low, y_low, x_high, y_high) for x_low, x_high, gaps in slabs for y_low, y_high in gaps]


def main():
    raw, tech_lef, target = sys.argv[1:4]
    lines = open(raw).read().split("\n")
    size, pins, obs = read_macro(lines)
    errors = []
    if size is None or obs is None:
        sys.exit(f"{raw}: no SIZE or no OBS")
    width, height = size

    # TOPMETAL2
    # It belongs to the chip. A pin there would change the block, so it fails, while obstructions there are
    # dropped with the rest of OBS below.
    for name, pin in pins.items():
        if any(layer == "TopMetal2" for layer, box in pin[2]):
            errors.append(f"{name}: a shape on TopMetal2")
    dropped = sum(1 for line in lines[obs[0]:obs[1]] if re.match(r"\s*LAYER TopMetal2\b", line))
    print(f"LEF TopMetal2: {dropped} obstruction layers dropped, "
          f"{sum(1 for pin in pins.values() for layer, box in pin[2] if layer == 'TopMetal2')} pin shapes")

    # SUPPLY TAPS
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins or pins[net][1] != use:
            errors.append(f"{net}: no {use} pin")
            continue
        shapes = pins[net][2]
        wanted = [(edge, fraction * width) for edge, fractions in TAPS.items() for fraction in fractions]
        for edge, x in wanted:
            y_edge = height if edge == "north" else 0
            found = [box for layer, box in shapes if layer == SUPPLY_LAYER and y_edge in (box[1], box[3])
                     and abs((box[0] + box[2]) / 2 - x) <= (TAP_REACH * DBU if net == "VDD" else 2 * TAP_REACH * DBU)]
            if len(found) != 1:
                errors.append(f"{net}: {len(found)} {SUPPLY_LAYER} shapes at the {edge} tap near x = {x / DBU:.1f} um")
        if len(shapes) != len(wanted) or any(layer != SUPPLY_LAYER for layer, box in shapes):
            errors.append(f"{net}: {len(shapes)} shapes, not {len(wanted)} on {SUPPLY_LAYER}")
        print(f"LEF {net}: {len(shapes)} {SUPPLY_LAYER} taps at x = "
              + ", ".join(f"{(box[0] + box[2]) / 2 / DBU:.2f}" for layer, box in sorted(shapes, key=lambda s: s[1])))

    # SIGNAL PINS
    # West pins sit on Metal3 at x = 0 in the neighbour's order from south to north, every other on Metal2 on the
    # north edge.
    west = list(west_pin_order.pins())
    west_names = [pin for group, pin in west]
    signals = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    for name, (direction, use, shapes) in signals.items():
        if len(shapes) != 1:
            errors.append(f"{name}: {len(shapes)} shapes")
            continue
        layer, box = shapes[0]
        if name in west_names and (layer != "Metal3" or box[0] != 0):
            errors.append(f"{name}: {layer} at ({box[0] / DBU}, {box[1] / DBU}), not on Metal3 at the west edge")
        if name not in west_names and (layer != "Metal2" or box[3] != height):
            errors.append(f"{name}: {layer} at ({box[0] / DBU}, {box[1] / DBU}), not on Metal2 at the north edge")
    missing = [name for name in west_names if name not in signals]
    if missing:
        errors.append(f"west pins missing: {' '.join(missing)}")
    order = sorted((name for name in west_names if name in signals), key=lambda name: signals[name][2][0][1][1])
    if order != [name for name in west_names if name in signals]:
        first = next(index for index, (seen, expected) in enumerate(zip(order, west_names)) if seen != expected)
        errors.append(f"west order differs from position {first + 1}: {order[first]} where {west_names[first]} belongs")
    north = [name for name in signals if name not in west_names]
    print(f"LEF cta: {width / DBU:.2f} x {height / DBU:.2f} um, {len(signals)} signal pins, "
          f"{len(west_names) - len(missing)} west on Metal3, {len(north)} north on Metal2")

    # OBSTRUCTIONS
    # Each layer is covered over the whole outline. A pin is left open by one track pitch around it, because a
    # pin under an obstruction of its own layer has no access point in the chip's router.
    pitches = layer_pitches(tech_lef)
    body = ["  OBS"]
    for layer in OBSTRUCTED:
        reach = pitches[layer]
        cuts = []
        for direction, use, shapes in pins.values():
            for shape_layer, box in shapes:
                if shape_layer == layer:
                    cuts.append((max(0, box[0] - reach), max(0, box[1] - reach),
                                 min(width, box[2] + reach), min(height, box[3] + reach)))
        boxes = obstruction(width, height, cuts)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / (width * height)
        print(f"LEF OBS {layer}: {len(boxes)} rectangles over {100 * area:.3f}% of the outline, {len(cuts)} pins open")
        body.append(f"    LAYER {layer} ;")
        body += [f"     RECT  {' '.join(text_of(value) for value in box)} ;" for box in boxes]
    body.append("  END")

    if errors:
        for error in errors:
            print(f"LEF FAIL {error}")
        sys.exit(1)

    with open(target, "w") as output:
        output.write("\n".join(lines[:obs[0]] + body + lines[obs[1] + 1:]))


if __name__ == "__main__":
    main()
