"""Congestion map of a global route, drawn from its guides.

    congestion_map.py GUIDES DEF LOG PICTURE

Each guide rectangle of a net on a routing layer covers whole gcells. A gcell's guide demand on a layer is the
number of nets whose guides cover it there. Guides are wider than the routes in them, so the demand is scaled,
layer by layer, to the usage that the router itself reports in its final congestion report (LOG): a gcell's
usage on a layer is its guide demand over the layer's mean guide demand per gcell, times the router's usage of
that layer. The map shows, for each gcell, the mean of that usage over M2 to M7 in five bands, over the macro
outlines read from the DEF, and prints how many gcells fall in each band. It is a picture of where the demand
lies, not an overflow count: the router's own report is that. Exits 1 on a guide or report line it cannot read,
an empty guide file or a log without the report."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

guides_path, def_path, log_path, picture = sys.argv[1:5]
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
BANDS = [(0.0, 0.5, "#1a3d7c"), (0.5, 0.7, "#2e8b57"), (0.7, 0.85, "#d4c21a"), (0.85, 1.0, "#e07b18"),
         (1.0, 1e9, "#d01c1c")]

# die and dbu from the DEF header
dbu = None
die = None
with open(def_path) as handle:
    for line in handle:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = int(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in fields if value.lstrip("-").isdigit()]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif fields[:1] == ["COMPONENTS"]:
            break
if dbu is None or die is None:
    sys.exit("congestion_map: no UNITS or DIEAREA in " + def_path)

# unique (net, layer, gcell) covers
demand = {}
gcell = None
net = None
count = 0
with open(guides_path) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields == ["("]:
            continue
        if fields == [")"]:
            net = None
            continue
        if len(fields) == 1:
            net = fields[0]
            seen = set()
            continue
        if len(fields) != 5 or net is None:
            sys.exit(f"congestion_map: {guides_path}:{number}: cannot read '{line.rstrip()}'")
        x0, y0, x1, y1 = (int(value) for value in fields[:4])
        layer = fields[4]
        if gcell is None:
            gcell = min(x1 - x0, y1 - y0)
        if layer not in PITCH_UM:
            continue
        for gx in range((x0 - die[0]) // gcell, (x1 - die[0] + gcell - 1) // gcell):
            for gy in range((y0 - die[1]) // gcell, (y1 - die[1] + gcell - 1) // gcell):
                key = (layer, gx, gy)
                if key not in seen:
                    seen.add(key)
                    demand[key] = demand.get(key, 0) + 1
        count += 1
if count == 0:
    sys.exit("congestion_map: no guide on M2 to M7 in " + guides_path)

# the router's usage of each layer, from the last final congestion report in the log
reported = {}
with open(log_path) as handle:
    lines = handle.read().splitlines()
starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
if not starts:
    sys.exit("congestion_map: no final congestion report in " + log_path)
for line in lines[starts[-1] + 1:]:
    fields = line.split()
    if fields and fields[0] == "Total":
        break
    if fields and fields[0] in PITCH_UM:
        if len(fields) < 4 or not fields[3].endswith("%"):
            sys.exit(f"congestion_map: cannot read the report line '{line}'")
        reported[fields[0]] = float(fields[3][:-1]) / 100.0
if set(reported) != set(PITCH_UM):
    sys.exit("congestion_map: the report lacks layers " + " ".join(sorted(set(PITCH_UM) - set(reported))))
columns = (die[2] - die[0] + gcell - 1) // gcell
rows = (die[3] - die[1] + gcell - 1) // gcell
scale = {}
for layer in PITCH_UM:
    mean = sum(nets for (name, _, _), nets in demand.items() if name == layer) / (columns * rows)
    scale[layer] = reported[layer] / mean if mean > 0 else 0.0
usage = {}
for (layer, gx, gy), nets in demand.items():
    usage[(gx, gy)] = usage.get((gx, gy), 0.0) + nets * scale[layer] / len(PITCH_UM)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("congestion")
band_layers = [layout.layer(db.LayerInfo(100 + index, 0)) for index in range(len(BANDS))]
band_counts = [0] * len(BANDS)
for gx in range(columns):
    for gy in range(rows):
        value = usage.get((gx, gy), 0.0)
        for index, (low, high, _) in enumerate(BANDS):
            if low <= value < high:
                band_counts[index] += 1
                top.shapes(band_layers[index]).insert(
                    db.Box(die[0] + gx * gcell, die[1] + gy * gcell, die[0] + (gx + 1) * gcell,
                           die[1] + (gy + 1) * gcell))
                break

# macro outlines from the DEF's components and the macro LEF sizes
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sizes = {}
for name in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64", "fakeram_32x46"):
    with open(os.path.join(lef_dir, name + ".lef")) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SIZE"]:
                sizes[name] = (float(fields[1]), float(fields[3]))
                break
outline = layout.layer(db.LayerInfo(200, 0))
with open(def_path) as handle:
    text = handle.read()
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for entry in section.split(";"):
    fields = entry.split()
    if len(fields) > 2 and fields[0] == "-" and fields[2] in sizes and "(" in fields:
        at = fields.index("(")
        x, y = int(fields[at + 1]), int(fields[at + 2])
        width, height = sizes[fields[2]]
        if fields[at + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(outline).insert(db.Box(x, y, x + round(width * dbu), y + round(height * dbu)))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "congestion"
for layer_index, (low, high, color) in enumerate(BANDS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{100 + layer_index}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "200/0@1"
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 900, round(900 * (die[3] - die[1]) / (die[2] - die[0])))

total = sum(band_counts)
print(f"congestion map: {total} gcells of {gcell / dbu:.2f} um, mean usage over M2 to M7:")
for (low, high, _), number in zip(BANDS, band_counts):
    label = f"{100 * low:.0f}% and over" if high > 1e8 else f"{100 * low:.0f} to {100 * high:.0f}%"
    print(f"  {label:>14}: {number} gcells ({100.0 * number / total:.1f}%)")
