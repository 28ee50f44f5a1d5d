import math
import os
import re
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
lefs += [kit + "/sg13g2_sram/lef/" + macro + ".lef" for macro in os.environ["MACROS"].split()]

# Only the placement is needed, so the wiring of a routed DEF is not read.
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.instance_property_name = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
um = layout.dbu

# GROUPS
# Cells keep their hierarchical names after flattening, and the seven cta_mult instances are found by their
# instance names (one in the filter lane, six in the search).
groups = [
    ("filter", re.compile(r"u_track\.u_filter\.")),
    ("filter divider", re.compile(r"u_track\.u_filter\.u_divider\.")),
    ("filter multiplier", re.compile(r"u_track\.u_filter\.g_lane\[\d+\]\.u_mult\.")),
    ("search multipliers", re.compile(r"u_track\.u_search\.u_(term|square)_[a-z]+\.")),
]
centres = {name: [] for name, _ in groups}
boxes = {name: [] for name, _ in groups}
prefixes = {}
others = []
macros = {}
for inst in top.each_inst():
    name = str(inst.property(1)).replace("\\", "")
    cell_name = layout.cell(inst.cell_index).name
    box = inst.bbox()
    if cell_name.startswith("RM_IHPSG13"):
        macros[name.split(".")[0]] = box
        continue
    if cell_name.startswith("sg13g2_fill") or cell_name.startswith("sg13g2_decap"):
        continue
    matched = False
    for group, pattern in groups:
        found = pattern.match(name)
        if found:
            centres[group].append(((box.left + box.right) / 2 * um, (box.bottom + box.top) / 2 * um))
            boxes[group].append(box)
            matched = True
            if "multiplier" in group:
                prefixes[found.group(0)] = prefixes.get(found.group(0), 0) + 1
    if not matched:
        others.append(box)

for bank in ["u_bank%d" % index for index in range(6)] + ["u_gate0", "u_gate1"]:
    if bank not in macros:
        raise RuntimeError("macro %s not found in %s" % (bank, os.environ["DEF"]))
for group, _ in groups:
    if not centres[group]:
        raise RuntimeError("no cells of the group %s" % group)

# REGIONS
# Channel K is the band between the top of row T2 and the bottom of row T0 across both macro columns, and is
# split at the street. The west region lies west of column A, the street between the columns outside channel K
# and the east gap east of column B.
die = layout.top_cell().dbbox()
column_a_west = min(box.left for box in macros.values()) * um
column_a_east = max(box.right for name, box in macros.items() if box.center().x * um < die.center().x) * um
column_b_west = min(box.left for name, box in macros.items() if box.center().x * um > die.center().x) * um
column_b_east = max(box.right for box in macros.values()) * um


def between(south, north):
    return (max(macros[name].top for name in south) * um, min(macros[name].bottom for name in north) * um)


k_bottom, k_top = between(["u_bank2", "u_bank3"], ["u_bank0", "u_bank1"])
bands = [("channel G", between(["u_gate0", "u_gate1"], ["u_bank4", "u_bank5"])),
         ("channel D", between(["u_row0", "u_row1"], ["u_list0", "u_list1"]))]
region_names = ["channel K west of the street", "channel K in the street", "channel K east of the street",
                "west region", "street", "east gap", "channel G", "channel D", "elsewhere"]


def region(x, y):
    if x < column_a_west:
        return "west region"
    if x > column_b_east:
        return "east gap"
    if k_bottom <= y <= k_top:
        if x < column_a_east:
            return "channel K west of the street"
        if x <= column_b_west:
            return "channel K in the street"
        return "channel K east of the street"
    if column_a_east <= x <= column_b_west:
        return "street"
    for name, (south, north) in bands:
        if south <= y <= north:
            return name
    return "elsewhere"


# FIGURES
print("FIGURE regions: channel K y %.1f to %.1f um, channel G y %.1f to %.1f um, channel D y %.1f to %.1f um,"
      " west region x < %.1f um, street x %.1f to %.1f um, east gap x > %.1f um"
      % (k_bottom, k_top, *bands[0][1], *bands[1][1], column_a_west, column_a_east, column_b_west, column_b_east))
for prefix, count in sorted(prefixes.items()):
    print("FIGURE prefix %s %d cells" % (prefix, count))
for group, _ in groups:
    points = centres[group]
    x_mean = sum(x for x, _ in points) / len(points)
    y_mean = sum(y for _, y in points) / len(points)
    distances = sorted(math.hypot(x - x_mean, y - y_mean) for x, y in points)
    x_low = min(box.left for box in boxes[group]) * um
    x_high = max(box.right for box in boxes[group]) * um
    y_low = min(box.bottom for box in boxes[group]) * um
    y_high = max(box.top for box in boxes[group]) * um
    print("FIGURE %s: %d cells, box (%.0f, %.0f) to (%.0f, %.0f) um, centroid (%.0f, %.0f) um,"
          " distance from it mean %.0f um, 90th percentile %.0f um"
          % (group, len(points), x_low, y_low, x_high, y_high, x_mean, y_mean,
             sum(distances) / len(distances), distances[int(0.9 * (len(distances) - 1))]))
    shares = {}
    for x, y in points:
        shares[region(x, y)] = shares.get(region(x, y), 0) + 1
    in_channel_k = sum(count for name, count in shares.items() if name.startswith("channel K"))
    print("FIGURE %s regions: channel K %.1f%% (%s)" % (group, 100.0 * in_channel_k / len(points), ", ".join(
        "%s %.1f%%" % (name, 100.0 * shares.get(name, 0) / len(points)) for name in region_names)))

# DRAWING
# Every original layer is hidden. Other cells are drawn in light grey under the groups, the multipliers over
# the filter, and the macros as outlines with their names.
layers = view.begin_layers()
while not layers.at_end():
    layer = layers.current().dup()
    layer.visible = False
    view.set_layer_properties(layers, layer)
    layers.next()


def add_layer(number, colour, solid, width=1):
    index = layout.layer(pya.LayerInfo(1000 + number, 0))
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (1000 + number)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


other_layer = add_layer(1, 0xd8d8d8, True)
filter_layer = add_layer(2, 0x2f6fd0, True)
filter_multiplier_layer = add_layer(3, 0xd02020, True)
search_multiplier_layer = add_layer(4, 0xf09020, True)
region_layer = add_layer(5, 0x109030, False, 3)
macro_layer = add_layer(6, 0x000000, False, 2)
legend_layer = add_layer(7, 0x000000, True)

for box in others:
    top.shapes(other_layer).insert(box)
for box in boxes["filter"]:
    top.shapes(filter_layer).insert(box)
for box in boxes["filter multiplier"]:
    top.shapes(filter_multiplier_layer).insert(box)
for box in boxes["search multipliers"]:
    top.shapes(search_multiplier_layer).insert(box)

text_size = round(24 / um)
for name, box in macros.items():
    top.shapes(macro_layer).insert(box)
    place = pya.Point(box.left + round(10 / um), box.center().y - text_size // 2)
    top.shapes(macro_layer).insert(pya.Text(name, pya.Trans(place), text_size, -1))

channel_k = pya.DBox(column_a_west, k_bottom, column_b_east, k_top).to_itype(um)
top.shapes(region_layer).insert(channel_k)
place = pya.Point(channel_k.left - round(230 / um), channel_k.top - round(34 / um))
top.shapes(region_layer).insert(pya.Text("channel K", pya.Trans(place), text_size, -1))

# Legend below the die
legend = [(filter_layer, "u_track.u_filter"), (filter_multiplier_layer, "filter multiplier (g_lane[0].u_mult)"),
          (search_multiplier_layer, "search multipliers (u_term_*, u_square_*)"), (other_layer, "other cells")]
x = 0
y = round(-60 / um)
for index, label in legend:
    top.shapes(index).insert(pya.Box(x, y, x + round(30 / um), y + round(30 / um)))
    top.shapes(legend_layer).insert(pya.Text(label, pya.Trans(pya.Point(x + round(45 / um), y + round(3 / um))), text_size, -1))
    x += round((120 + 19 * len(label)) / um)

# The fit ignores the extent of texts, so a dot under the run name keeps that line in the picture.
if os.environ.get("RUN"):
    top.shapes(legend_layer).insert(pya.Text(os.environ["RUN"], pya.Trans(pya.Point(0, y - round(50 / um))), text_size, -1))
    top.shapes(legend_layer).insert(pya.Box(0, y - round(60 / um), 1, y - round(60 / um) + 1))

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "1")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_fit()
width, height = (int(value) for value in os.environ.get("IMAGE_SIZE", "2400x1300").split("x"))
view.save_image_with_options(os.environ["IMAGE"], width, height, 0, 2, 0, pya.DBox(), False)
print("FIGURE image %s" % os.environ["IMAGE"])
