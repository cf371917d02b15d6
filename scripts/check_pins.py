# ============================================================================
# check_pins.py  Pin table against the LEF and the GDS
# ============================================================================

import csv
import os
import re
import sys

import klayout.db as db

table_file = os.environ["CHECK_PINS"]
lef_file = os.environ["CHECK_LEF"]
gds_file = os.environ["CHECK_GDS"]
tech_file = os.environ["CHECK_TECH"]
top_name = os.environ["CHECK_TOP"]

HEADER = ("pin,direction,edge,layer,x_um,y_um,width_um,height_um,func_clock,func_max_ps,func_min_ps,"
          "shift_clock,shift_max_ps,shift_min_ps,scan_chain,chain_flops").split(",")

failures = []


def fail(item, message):
    failures.append(f"FAIL pins/{item} {message}")


def stop(message):
    print(f"FAIL pins {message}")
    sys.exit(1)


# Shapes are compared in nanometres, as the LEF and the table round them
def nm(value):
    return round(float(value) * 1000)


for path in (table_file, lef_file, gds_file, tech_file):
    if not os.path.exists(path):
        stop(f"no file {path}")

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------

# The table opens with a comment line that names its generator
with open(table_file, newline="") as handle:
    rows = list(csv.reader(line for line in handle if not line.startswith("#")))
if not rows or rows[0] != HEADER:
    stop(f"{table_file} does not begin with the header {','.join(HEADER)}")

outline = None
table = {}
directions = {}
records = {}
for number, row in enumerate(rows[1:], start=2):
    if len(row) != len(HEADER):
        stop(f"{table_file} line {number} has {len(row)} fields, not {len(HEADER)}")
    record = dict(zip(HEADER, row))
    try:
        x, y, width, height = (nm(record[key]) for key in ("x_um", "y_um", "width_um", "height_um"))
    except ValueError:
        stop(f"{table_file} line {number} has an unread number: {','.join(row)}")
    if record["pin"] == "outline":
        outline = (x, y, width, height)
        continue
    shape = (record["layer"], (x, y, x + width, y + height))
    table.setdefault(record["pin"], set()).add(shape)
    directions[record["pin"]] = record["direction"]
    records.setdefault(record["pin"], []).append(record)
if outline is None:
    stop(f"{table_file} has no outline row")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

lef = {}
lef_directions = {}
size = None
with open(lef_file) as handle:
    text = handle.read()
macro = re.search(rf"^MACRO {re.escape(top_name)}\n(.*?)^END {re.escape(top_name)}$", text, re.S | re.M)
if not macro:
    stop(f"no macro {top_name} in {lef_file}")
body = macro.group(1)
found = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
if not found:
    stop(f"no SIZE in {lef_file}")
size = (nm(found.group(1)), nm(found.group(2)))
for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
    found = re.search(r"^\s*DIRECTION (\S+) ;", pin_body, re.M)
    lef_directions[name] = found.group(1).lower() if found else ""
    layer = None
    for line in pin_body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x_min, y_min, x_max, y_max = (nm(value) for value in words[1:5])
            lef.setdefault(name, set()).add((layer, (x_min, y_min, x_max, y_max)))
if not lef:
    stop(f"no pins in {lef_file}")

if outline != (0, 0) + size:
    fail("outline", f"table outline {outline} against LEF size {size}")

for name in sorted(set(lef) | set(table)):
    if name not in table:
        fail(name, "in the LEF, not in the table")
    elif name not in lef:
        fail(name, "in the table, not in the LEF")
    else:
        if table[name] != lef[name]:
            fail(name, f"table shapes {sorted(table[name] - lef[name])} against LEF {sorted(lef[name] - table[name])}")
        if directions[name] != lef_directions[name]:
            fail(name, f"direction {directions[name]} against {lef_directions[name]} in the LEF")

# ----------------------------------------------------------------------------
# GDS pin shapes and labels
# ----------------------------------------------------------------------------

# Pin and label datatypes of each metal, from the platform's layer map
with open(tech_file) as handle:
    mapping = handle.read()
pin_layers = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"'(M\d)\.PIN : (\d+)/(\d+)'", mapping)}
label_layers = {name: (int(layer), int(datatype))
                for name, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", mapping)}
if not pin_layers or set(pin_layers) != set(label_layers):
    stop(f"no pin and label layers of every metal in {tech_file}")

options = db.LoadLayoutOptions()
layer_map = db.LayerMap()
for index, (layer, datatype) in enumerate(list(pin_layers.values()) + list(label_layers.values())):
    layer_map.map(db.LayerInfo(layer, datatype), index)
options.layer_map = layer_map
options.create_other_layers = False
layout = db.Layout()
layout.read(gds_file, options)
if not layout.has_cell(top_name):
    stop(f"no cell {top_name} in {gds_file}")
top = layout.cell(top_name)
scale = layout.dbu * 1000


def gds_nm(box):
    return tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))


gds_boxes = {}
gds_labels = {}
for metal in pin_layers:
    index = layout.find_layer(*pin_layers[metal])
    if index is not None:
        for shape in top.shapes(index).each():
            if not shape.is_box():
                fail(metal, f"pin shape that is no rectangle at {shape}")
                continue
            gds_boxes.setdefault((metal, gds_nm(shape.box)), 0)
            gds_boxes[(metal, gds_nm(shape.box))] += 1
    index = layout.find_layer(*label_layers[metal])
    if index is not None:
        for shape in top.shapes(index).each():
            if shape.is_text():
                point = (round(shape.text.x * scale), round(shape.text.y * scale))
                gds_labels.setdefault(shape.text_string, []).append((metal, point))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


table_shapes = {shape for shapes in table.values() for shape in shapes}
for name, shapes in sorted(table.items()):
    for shape in sorted(shapes):
        if shape not in gds_boxes:
            fail(name, f"no GDS pin shape at {shape}")
    labelled = [shape for shape in shapes
                if any(metal == shape[0] and inside(point, shape[1]) for metal, point in gds_labels.get(name, []))]
    if not labelled:
        fail(name, "no GDS label of its name on any of its shapes")
for shape in sorted(set(gds_boxes) - table_shapes):
    fail("gds", f"pin shape {shape} is in no row of the table")

# ----------------------------------------------------------------------------
# Edges and stream pairs
# ----------------------------------------------------------------------------

width, height = size
for name, shapes in table.items():
    for record in records[name]:
        x_min = nm(record["x_um"])
        y_min = nm(record["y_um"])
        x_max = x_min + nm(record["width_um"])
        y_max = y_min + nm(record["height_um"])
        touches = {"west": x_min == 0, "east": x_max == width, "south": y_min == 0, "north": y_max == height}
        if record["edge"] in touches and not touches[record["edge"]]:
            fail(name, f"shape at {x_min / 1000} {y_min / 1000} does not touch the {record['edge']} edge")

pairs = 0
for name in sorted(table):
    if not name.startswith("west_"):
        continue
    partner = "east_" + name[len("west_"):]
    if partner not in table:
        fail(name, f"has no partner {partner}")
        continue
    west = {(layer, box[1], box[3], box[2] - box[0]) for layer, box in table[name]}
    east = {(layer, box[1], box[3], box[2] - box[0]) for layer, box in table[partner]}
    if west != east:
        fail(name, f"layer, offset and size {sorted(west)} against {partner} {sorted(east)}")
    if {record["edge"] for record in records[name]} != {"west"} or \
            {record["edge"] for record in records[partner]} != {"east"}:
        fail(name, f"pair is not on the west and east edges")
    pairs += 1
for name in table:
    if name.startswith("east_") and "west_" + name[len("east_"):] not in table:
        fail(name, "has no west partner")
if pairs == 0:
    fail("streams", "no west and east pairs")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

shapes = sum(len(value) for value in table.values())
for line in failures[:40]:
    print(line)
if failures:
    print(f"FAIL pins {len(failures)} faults over {len(table)} pins and {shapes} shapes")
    sys.exit(1)
print(f"PASS pins {len(table)} pins and {shapes} shapes equal in table, LEF and GDS labels; "
      f"{pairs} west and east stream pairs at equal offsets and layers")
