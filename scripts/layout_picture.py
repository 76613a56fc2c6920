# usage: klayout -zz -r scripts/layout_picture.py -rd placed=DEF -rd lefs="LEF ..." -rd png=PNG
# Draws the macros, the lane fences and every standard cell, coloured by unit:
# the members of a DEF group by the group, other cells by the first part of
# their instance name, and unnamed gates outside the groups in grey.

import re

import pya as db
lay = db

colours = {
    "other": "#d9d9d9",
    "lane0": "#d62728",
    "lane1": "#ff7f0e",
    "rotator": "#1f77b4",
    "arbiter": "#17becf",
    "bank": "#9467bd",
    "queue": "#2ca02c",
    "sequencer": "#bcbd22",
    "underlyings": "#8c564b",
    "intake": "#8c564b",
    "ahb": "#e377c2",
    "crossing": "#e377c2",
}

# groups and fences from the DEF text
groups = {}
fences = []
with open(placed) as text:
    section = None
    statement = ""
    for line in text:
        words = line.split()
        if words[:1] in (["GROUPS"], ["REGIONS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                fields = statement.replace("(", " ").replace(")", " ").split()
                if section == "GROUPS" and fields[:1] == ["-"]:
                    end = fields.index("+") if "+" in fields else len(fields) - 1
                    for member in fields[2:end]:
                        groups[member.replace("\\", "")] = fields[1]
                elif section == "REGIONS" and fields[:1] == ["-"]:
                    x0, y0, x1, y1 = (int(value) for value in fields[2:6])
                    fences.append(db.Box(x0, y0, x1, y1))
                statement = ""

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
layout = db.Layout()
layout.read(placed, options)
top = layout.top_cell()

# a flat picture layout with one box per cell
picture = db.Layout()
picture.dbu = layout.dbu
sheet = picture.create_cell("picture")
layers = {unit: picture.layer(100 + n, 0) for n, unit in enumerate(colours)}
macro_layer = picture.layer(200, 0)
fence_layer = picture.layer(201, 0)
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("fakeram"):
        sheet.shapes(macro_layer).insert(box)
        continue
    name = str(instance.property("name") or "").replace("\\", "")
    unit = groups.get(name) or re.sub(r"^lane\[(\d)\].*$", r"lane\1", name)
    unit = re.sub(r"[\[.].*$", "", unit)
    sheet.shapes(layers.get(unit, layers["other"])).insert(box)
for box in fences:
    sheet.shapes(fence_layer).insert(box)
sheet.shapes(fence_layer).insert(db.Box(top.bbox()))
layout = picture
top = sheet

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer, colour, dither, frame, width=1):
    info = layout.get_info(layer)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


for unit, colour in colours.items():
    show(layers[unit], colour, 0, colour)
show(macro_layer, "#606060", 0, "#000000")
show(fence_layer, "#000000", 1, "#000000", 2)

view.max_hier()
view.zoom_fit()
view.update_content()
width = 1400
bbox = top.bbox()
view.save_image(png, width, int(width * bbox.height() / bbox.width()))
print(f"wrote {png}")
