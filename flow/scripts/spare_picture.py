# ------------------------------------------------------------------
# spare_picture.py  Spare clusters and their reach as a PNG
# ------------------------------------------------------------------
# Run as: klayout -zz -r spare_picture.py -rd spares=FILE.tsv -rd clusters=FILE.tsv -rd reach=UM -rd title=TEXT -rd out=FILE.png

import csv
import math

import pya

DBU = 0.001
ZONE_COLOURS = {"base": 0x2c7bb6, "fill": 0x72b3d1, "apb": 0xd7191c, "error": 0xfdae61, "tape": 0x1a9641}
USED_COLOUR = 0x000000
MARK_UM = 1.6

layout = pya.Layout()
layout.dbu = DBU
top = layout.create_cell("spares")
zone_layers = {zone: layout.layer(100 + index, 0) for index, zone in enumerate(ZONE_COLOURS)}
reach_layers = {zone: layout.layer(120 + index, 0) for index, zone in enumerate(ZONE_COLOURS)}
used_layer = layout.layer(140, 0)
outline_layer = layout.layer(200, 0)
keepout_layer = layout.layer(202, 0)
text_layer = layout.layer(201, 0)


def box(x1, y1, x2, y2):
    return pya.Box(int(x1 / DBU), int(y1 / DBU), int(x2 / DBU), int(y2 / DBU))


zones = {}
centres = []
with open(clusters) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        if row["zone"] not in ZONE_COLOURS:
            raise SystemExit(f"unknown zone '{row['zone']}' in {clusters}")
        zones[int(row["cluster"].split("_")[1])] = row["zone"]

outlines = {}
members = {}
used = 0
with open(spares) as handle:
    for fields in csv.reader(handle, delimiter="\t"):
        if len(fields) != 7:
            raise SystemExit(f"unparsed line in {spares}: {fields}")
        kind, name, x1, y1, x2, y2, extra = fields
        x1, y1, x2, y2 = (float(v) for v in (x1, y1, x2, y2))
        if kind in ("die", "core"):
            outlines[kind] = (x1, y1, x2, y2)
            top.shapes(outline_layer).insert(box(x1, y1, x2, y2))
        elif kind == "macro":
            top.shapes(outline_layer).insert(box(x1, y1, x2, y2))
        elif kind == "blockage":
            top.shapes(keepout_layer).insert(box(x1, y1, x2, y2))
        elif kind == "spare":
            cluster, is_used = (int(v) for v in extra.split())
            if cluster not in zones:
                raise SystemExit(f"{name}: cluster {cluster} is not in {clusters}")
            members.setdefault(cluster, []).append(((x1 + x2) / 2, (y1 + y2) / 2))
            if is_used:
                used += 1
                top.shapes(used_layer).insert(box(x1, y1, x2, y2))
        else:
            raise SystemExit(f"unparsed row kind '{kind}' in {spares}")
if "die" not in outlines or not members:
    raise SystemExit(f"no die or no spare cell in {spares}")

# ------------------------------------------------------------------
# Clusters and their reach
# ------------------------------------------------------------------

radius = float(reach)
counts = {}
for cluster, points in members.items():
    zone = zones[cluster]
    counts[zone] = counts.get(zone, 0) + 1
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    top.shapes(zone_layers[zone]).insert(box(x - MARK_UM, y - MARK_UM, x + MARK_UM, y + MARK_UM))
    circle = [pya.Point(int((x + radius * math.cos(a * math.pi / 32)) / DBU),
                        int((y + radius * math.sin(a * math.pi / 32)) / DBU)) for a in range(65)]
    top.shapes(reach_layers[zone]).insert(pya.Path(circle, int(0.15 / DBU)))

die = outlines["die"]
labels = [f"{len(members)} clusters, {sum(len(p) for p in members.values())} spare cells, "
          f"{used} used; circles of {radius:.0f} um",
          ", ".join(f"{zone} {counts.get(zone, 0)}" for zone in ZONE_COLOURS)]
for index, label in enumerate(labels):
    top.shapes(text_layer).insert(pya.Text(label, pya.Trans(0, int((-6.0 - 7.0 * index) / DBU))))
top.shapes(text_layer).insert(pya.Text(title, pya.Trans(0, int((die[3] + 6.0) / DBU))))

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


def show(layer_number, colour, dither, width=0):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer_number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = width
    view.insert_layer(view.end_layers(), props)


for index, zone in enumerate(ZONE_COLOURS):
    show(120 + index, ZONE_COLOURS[zone], 0)
for index, zone in enumerate(ZONE_COLOURS):
    show(100 + index, ZONE_COLOURS[zone], 0)
show(140, USED_COLOUR, 0)
show(202, 0x808080, 5, 1)
show(200, 0x000000, 1, 1)
show(201, 0x000000, 1)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 5.0, die[1] - 8.0 - 7.0 * len(labels), die[2] + 5.0, die[3] + 12.0))
view.save_image(out, 1100, 1000)
