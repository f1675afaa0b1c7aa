# ------------------------------------------------------------------
# clock_tree_picture.py  Clock tree and sink arrivals as a PNG
# ------------------------------------------------------------------
# Run as: klayout -zz -r clock_tree_picture.py -rd tree=FILE.tsv -rd macros=FILE.tsv -rd title=TEXT -rd out=FILE.png

import csv
import statistics

import pya

STEPS = 10
HALF_SCALE_PS = 60.0
SINK_UM = 0.8
WIRE_UM = 0.12
DBU = 0.001

# Early sinks blue, late sinks red, in equal steps around the mean
COLOURS = [0x2c7bb6, 0x4a98c4, 0x72b3d1, 0xa3d2e0, 0xd2ebe6,
           0xfee8a9, 0xfdc57a, 0xf99c58, 0xec6a3f, 0xd7191c]
WIRE_COLOURS = {"clk": 0x909090, "pclk": 0x8e44ad}

layout = pya.Layout()
layout.dbu = DBU
top = layout.create_cell("clock_tree")
colour_layers = [layout.layer(100 + step, 0) for step in range(STEPS)]
wire_layers = {name: layout.layer(150 + index, 0) for index, name in enumerate(WIRE_COLOURS)}
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)


def point(x, y):
    return pya.Point(int(x / DBU), int(y / DBU))


def box(x1, y1, x2, y2):
    return pya.Box(int(x1 / DBU), int(y1 / DBU), int(x2 / DBU), int(y2 / DBU))


edges = []
sinks = []
with open(tree) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["clock"] not in WIRE_COLOURS:
            raise SystemExit(f"unknown clock root '{row['clock']}' in {tree}")
        if row["kind"] == "edge":
            edges.append(row)
        elif row["kind"] == "sink":
            if row["arrival"] == "":
                raise SystemExit(f"sink at {row['x1']}, {row['y1']} has no arrival")
            sinks.append(row)
        else:
            raise SystemExit(f"unparsed row kind '{row['kind']}' in {tree}")
if not edges or not sinks:
    raise SystemExit(f"no clock tree in {tree}")

# ------------------------------------------------------------------
# Wires and sinks
# ------------------------------------------------------------------

for row in edges:
    path = pya.Path([point(float(row["x1"]), float(row["y1"])), point(float(row["x2"]), float(row["y1"])),
                     point(float(row["x2"]), float(row["y2"]))], int(WIRE_UM / DBU))
    top.shapes(wire_layers[row["clock"]]).insert(path)

labels = []
for clock in WIRE_COLOURS:
    arrivals = [float(row["arrival"]) for row in sinks if row["clock"] == clock]
    if not arrivals:
        raise SystemExit(f"no sinks on {clock}")
    mean = statistics.fmean(arrivals)
    labels.append(f"{clock}: {len(arrivals)} sinks, mean {mean:.1f} ps, "
                  f"{min(arrivals):.1f} to {max(arrivals):.1f} ps")
    for row in sinks:
        if row["clock"] != clock:
            continue
        offset = float(row["arrival"]) - mean
        step = max(0, min(STEPS - 1, int((offset + HALF_SCALE_PS) / (2 * HALF_SCALE_PS) * STEPS)))
        x = float(row["x1"])
        y = float(row["y1"])
        top.shapes(colour_layers[step]).insert(box(x - SINK_UM / 2, y - SINK_UM / 2, x + SINK_UM / 2, y + SINK_UM / 2))

with open(macros) as handle:
    for name, x1, y1, x2, y2 in csv.reader(handle, delimiter="\t"):
        top.shapes(outline_layer).insert(box(float(x1), float(y1), float(x2), float(y2)))

width_um = max(max(float(row["x1"]), float(row["x2"])) for row in edges)
height_um = max(max(float(row["y1"]), float(row["y2"])) for row in edges)

# ------------------------------------------------------------------
# Scale and labels
# ------------------------------------------------------------------

scale_x = width_um + 10.0
for step in range(STEPS):
    y = 20.0 + step * 12.0
    top.shapes(colour_layers[step]).insert(box(scale_x, y, scale_x + 10.0, y + 10.0))
    low = -HALF_SCALE_PS + step * 2 * HALF_SCALE_PS / STEPS
    top.shapes(text_layer).insert(pya.Text(f"{low:+.0f} ps", pya.Trans(int((scale_x + 13.0) / DBU), int((y + 3.0) / DBU))))
for index, label in enumerate(labels):
    top.shapes(text_layer).insert(pya.Text(label, pya.Trans(0, int((-8.0 - 8.0 * index) / DBU))))
top.shapes(text_layer).insert(pya.Text(title, pya.Trans(0, int((height_um + 8.0) / DBU))))

# ------------------------------------------------------------------
# Draw
# ------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", "0.5")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.clear_layers()
for name, layer in wire_layers.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{150 + list(WIRE_COLOURS).index(name)}/0@1"
    props.fill_color = WIRE_COLOURS[name]
    props.frame_color = WIRE_COLOURS[name]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
for step in range(STEPS):
    props = pya.LayerPropertiesNode()
    props.source = f"{100 + step}/0@1"
    props.fill_color = COLOURS[step]
    props.frame_color = COLOURS[step]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "200/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
props.width = 1
view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "201/0@1"
props.frame_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(pya.DBox(-5.0, -8.0 - 8.0 * len(labels) - 5.0, scale_x + 40.0, height_um + 15.0))
view.save_image(out, 1100, 1000)
