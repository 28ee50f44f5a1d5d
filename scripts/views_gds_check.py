import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from views_lef import read_macro  # noqa: E402


def layer_map(path):
    """GDS layer and datatype of each metal's pin shapes and labels, and of the die area, from the kit's map."""
    pins, labels, die = {}, {}, None
    for line in open(path):
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
        if purpose == "PIN,LEFPIN":
            pins[name] = (layer, datatype)
        elif name == "NAME" and purpose.endswith("/PIN"):
            labels[purpose.split("/")[0]] = (layer, datatype)
        elif name == "DIEAREA":
            die = (layer, datatype)
    return pins, labels, die


def main():
    gds_path, lef_path, map_path = sys.argv[1:4]
    for path in (gds_path, lef_path):
        if not os.path.isfile(path):
            print(f"GDS FAIL missing {path}")
            sys.exit(1)
    errors = []

    size, lef_pins, obs = read_macro(open(lef_path).read().split("\n"))
    expected = {}
    for name, (direction, use, shapes) in lef_pins.items():
        for layer, box in shapes:
            expected[(layer, box)] = name

    pin_layers, label_layers, die_layer = layer_map(map_path)
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["cta"]:
        print(f"GDS FAIL top cells {tops}, not cta alone")
        sys.exit(1)
    top = layout.cell("cta")

    # OUTLINE
    outline = [shape.bbox() for shape in top.shapes(layout.layer(*die_layer)).each()]
    width, height = size
    if len(outline) != 1 or outline[0] != db.Box(0, 0, width, height):
        errors.append(f"die area {outline} is not the LEF's 0 0 {width / 1000} {height / 1000}")
    if not top.bbox().inside(db.Box(0, 0, width, height)):
        errors.append(f"layout {top.bbox()} reaches outside the outline")

    # PINS
    found = {}
    counts = {}
    labels = 0
    for layer, (number, datatype) in pin_layers.items():
        texts = []
        if layer in label_layers:
            texts = [shape.text for shape in top.shapes(layout.layer(*label_layers[layer])).each() if shape.is_text()]
            labels += len(texts)
        for shape in top.shapes(layout.layer(number, datatype)).each():
            box = shape.bbox()
            key = (layer, (box.left, box.bottom, box.right, box.top))
            names = {text.string for text in texts if box.contains(db.Point(text.x, text.y))}
            counts[layer] = counts.get(layer, 0) + 1
            if key not in expected:
                errors.append(f"{layer} pin shape at {box} ({' '.join(sorted(names))}) is not in the LEF")
            elif names != {expected[key]}:
                errors.append(f"{layer} pin shape at {box} is labelled {sorted(names)}, the LEF names {expected[key]}")
            found[key] = names
    for key, name in sorted(expected.items(), key=lambda item: item[1]):
        if key not in found:
            errors.append(f"{name} on {key[0]} at {tuple(value / 1000 for value in key[1])} is missing from the GDS")

    layer_text = ", ".join(f"{layer} {count}" for layer, count in counts.items())
    print(f"GDS cta: outline {width / 1000:.2f} x {height / 1000:.2f} um, {sum(counts.values())} pin shapes ({layer_text}), "
          f"{labels} labels, {layout.cells()} cells")
    print(f"GDS LEF {os.path.basename(lef_path)}: {len(expected)} pin shapes of {len(lef_pins)} pins, "
          f"{len(expected) - sum(1 for key in expected if key in found)} missing from the GDS")
    for error in errors:
        print(f"GDS FAIL {error}")
    if errors:
        sys.exit(1)
    print("GDS PASS")


if __name__ == "__main__":
    main()
