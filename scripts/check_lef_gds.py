# usage: klayout -zz -r scripts/check_lef_gds.py -rd lef=LEF -rd gds=GDS -rd top=NAME,
# with TECH_LYT in the environment

import os
import re
import sys

import pya

failures = 0


def fail(message):
    global failures
    failures += 1
    print(f"FAIL  {message}")


# LEF/DEF layer map of the technology: name (M4, M4.PIN, M4.LABEL, DIEAREA) to GDS layer
with open(os.environ["TECH_LYT"]) as technology:
    text = technology.read()
found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
if not found:
    print(f"FAIL  no LEF/DEF layer map in {os.environ['TECH_LYT']}")
    sys.exit(1)
layer_map = {}
for entry in re.findall(r"'([^']*)'", found.group(1)):
    name, number = entry.split(" : ")
    layer, datatype = number.split("/")
    layer_map[name] = (int(layer), int(datatype))
for name in ("DIEAREA",):
    if name not in layer_map:
        print(f"FAIL  no {name} in the layer map")
        sys.exit(1)

# LEF abstract; a statement that the parser does not know fails the check
macro = None
size = None
origin = (0.0, 0.0)
units = None
pins = {}
obstructions = {}
section = None
pin = None
layer = None
with open(lef) as source:
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "CLASS", "FOREIGN", "DIRECTION", "USE",
                       "SHAPE", "SYMMETRY") or words in (["UNITS"], ["END", "UNITS"], ["END", "LIBRARY"]):
            continue
        if keyword == "DATABASE" and words[1] == "MICRONS":
            units = float(words[2])
        elif keyword == "MACRO":
            if macro is not None:
                fail(f"line {number}: a second macro {words[1]}")
            macro = words[1]
        elif keyword == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
            section = "pin"
        elif keyword == "PORT":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs"):
            corners = [float(value) for value in words[1:5]]
            box = pya.DBox(*corners)
            if section == "port":
                pins[pin].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words == ["END"]:
            section = "pin" if section == "port" else None
        elif keyword == "END" and len(words) == 2 and words[1] in (pin, macro):
            section = None
        else:
            fail(f"line {number} of {lef} not understood: {line.strip()}")
if macro != top:
    fail(f"{lef} holds macro {macro}, not {top}")
if size is None or not pins:
    fail(f"{lef} gives no size or no pins")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL  no cell {top} in {gds}")
    sys.exit(1)
dbu = layout.dbu


def layer_index(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


def to_dbu(box):
    return pya.Box(round(box.left / dbu), round(box.bottom / dbu), round(box.right / dbu), round(box.top / dbu))


# size against the die box
die_index = layer_index("DIEAREA")
die_boxes = [] if die_index is None else [shape.box for shape in top_cell.shapes(die_index).each() if shape.is_box()]
lef_box = to_dbu(pya.DBox(-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
if len(die_boxes) != 1:
    fail(f"{len(die_boxes)} die boxes on {layer_map['DIEAREA']} in {top}, where the die is one")
elif die_boxes[0] != lef_box:
    fail(f"LEF size {size[0]} x {size[1]} um at origin {origin}, GDS die {die_boxes[0].to_dtype(dbu)}")
else:
    print(f"pass  size {size[0]} x {size[1]} um equals the GDS die box")

# Every LEF rectangle of a pin holds a pin shape of the GDS on the same layer,
# and one of them holds the pin's label. Labels and pin shapes of the GDS
# that no LEF pin explains fail too.
labels = {}
pin_shapes = {}
for name, (layer, datatype) in layer_map.items():
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    if name.endswith(".LABEL"):
        for shape in top_cell.shapes(index).each():
            if shape.is_text():
                labels.setdefault(name[:-6], []).append((shape.text_string, shape.text_pos))
    if name.endswith(".PIN"):
        pin_shapes[name[:-4]] = pya.Region(top_cell.shapes(index))

checked = 0
explained_labels = set()
explained_shapes = {}
for name, rectangles in pins.items():
    if not rectangles:
        fail(f"pin {name} has no rectangle in the LEF")
        continue
    labelled = False
    for layer, rectangle in rectangles:
        box = to_dbu(rectangle)
        inside = pin_shapes.get(layer, pya.Region()).interacting(pya.Region(box))
        if inside.is_empty() or not (inside - pya.Region(box)).is_empty():
            fail(f"pin {name}: no {layer} pin shape of the GDS inside the LEF rectangle {rectangle}")
        explained_shapes.setdefault(layer, pya.Region()).insert(box)
        for text, position in labels.get(layer, []):
            if text == name and box.contains(position):
                labelled = True
                explained_labels.add((layer, text, position.x, position.y))
    if not labelled:
        fail(f"pin {name}: no label '{name}' on {rectangles[0][0]} inside its LEF rectangles")
    checked += 1
for layer, texts in labels.items():
    for text, position in texts:
        if (layer, text, position.x, position.y) not in explained_labels:
            fail(f"GDS label '{text}' on {layer} at {position.to_dtype(dbu)} is no LEF pin")
for layer, region in pin_shapes.items():
    stray = region - explained_shapes.get(layer, pya.Region())
    if not stray.is_empty():
        fail(f"{stray.count()} {layer} pin shapes of the GDS outside every LEF pin, first at {stray[0].bbox().to_dtype(dbu)}")
print(f"{'pass' if failures == 0 else 'done'}  {checked} pins compared with the GDS labels and pin shapes")

# Every routing layer that the GDS uses must be covered by the LEF's
# obstructions on that layer, with its pins. A cut layer counts as covered
# when a metal that it joins is obstructed there.
metals = sorted((name for name in layer_map if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
cuts = sorted((name for name in layer_map if re.fullmatch(r"V\d+", name)), key=lambda name: int(name[1:]))


def lef_region(layer):
    region = pya.Region()
    for box in obstructions.get(layer, []):
        region.insert(to_dbu(box))
    for rectangles in pins.values():
        for pin_layer, box in rectangles:
            if pin_layer == layer:
                region.insert(to_dbu(box))
    return region


used = set()
for index in layout.layer_indexes():
    if not top_cell.bbox_per_layer(index).empty():
        used.add(index)
routing = {}
for name in metals + cuts:
    index = layer_index(name)
    if index is not None and index in used:
        routing[name] = index
for name, index in routing.items():
    if name.startswith("M"):
        covers = [name]
    else:
        level = int(name[1:])
        covers = [metal for metal in (f"M{level}", f"M{level + 1}") if metal in metals]
    covered = pya.Region()
    for metal in covers:
        covered += lef_region(metal)
    shapes = pya.Region(top_cell.begin_shapes_rec(index))
    outside = shapes - covered
    if covered.is_empty():
        fail(f"{name} is used in the GDS ({shapes.count()} shapes), and the LEF obstructs no layer that covers it")
    elif not outside.is_empty():
        fail(f"{name}: {outside.count()} pieces of the GDS outside the LEF's {' and '.join(covers)} obstructions,"
             f" first at {outside[0].bbox().to_dtype(dbu)}")
    else:
        print(f"pass  {name}: {shapes.count()} shapes inside the LEF's {' and '.join(covers)} obstructions")

# other layers: device and implant layers under the first metal, and markers
names = {number: name for name, number in layer_map.items()}
others = []
for index in sorted(used, key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    info = layout.get_info(index)
    name = names.get((info.layer, info.datatype), "not in the map")
    if name not in routing and not name.endswith((".PIN", ".LABEL")) and name != "DIEAREA":
        others.append(f"{info.layer}/{info.datatype} ({name})")
print(f"not compared, not routing layers: {', '.join(others)}")

print(f"lef check: {'pass' if failures == 0 else f'FAIL, {failures} failed'}")
sys.exit(1 if failures else 0)
