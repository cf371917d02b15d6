# ============================================================================
# gds.py  Final DEF streamed to GDS with the kit's cells
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db

top_name = os.environ["GDS_TOP"]
def_file = os.environ["GDS_DEF"]
output = os.environ["GDS_OUTPUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_files = os.environ["GDS_CELLS"].split()
black_boxes = set(os.environ["GDS_BLACK_BOXES"].split())

# Metal layers of the platform's map, whose pin shapes are real metal too
METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN, PIN = 0, 251


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader options
# ----------------------------------------------------------------------------

# The platform's technology gives the layer map. Its LEF paths count from the
# DEF's folder, and a DEF away from them loses its vias with only a warning,
# so every LEF is named here with its full path
technology = db.Technology()
technology.load(os.environ["GDS_TECH"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_files
config.produce_regions = False
config.produce_placement_blockages = False
via_prefix = config.via_cellname_prefix
options.lefdef_config = config
options.warn_level = 1

# ----------------------------------------------------------------------------
# DEF with the cells
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    fail(f"no cell {top_name} in {def_file}")
top = layout.cell(top_name)

# Cells from the kit's GDS, macros as empty black boxes
missing, drawn_boxes = [], []
for index in {inst.cell_index for inst in top.each_inst()}:
    instance_cell = layout.cell(index)
    name = instance_cell.name
    if name.startswith(via_prefix):
        continue
    if name in black_boxes:
        if not instance_cell.bbox().empty():
            drawn_boxes.append(name)
    elif instance_cell.bbox().empty():
        missing.append(name)
if missing:
    fail(f"{len(missing)} cells have no layout, such as {sorted(missing)[:5]}")
if drawn_boxes:
    fail(f"black boxes with shapes: {sorted(drawn_boxes)}")

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Each via that the DEF's wiring names must stand in the top cell. In the
# wiring a via is a name after a point that no point follows
with open(def_file) as text:
    definition = text.read()
wired = collections.Counter()
for section in ("SPECIALNETS", "NETS"):
    body = definition.split(f"\n{section} ", 1)[1].split(f"\nEND {section}", 1)[0]
    for name, after in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)\s*(\S)", body):
        if after != "(" and name != "NEW":
            wired[name] += 1

placed = collections.Counter()
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith(via_prefix):
        placed[name[len(via_prefix):]] += inst.size()

if placed != wired:
    lost = sum((wired - placed).values())
    fail(f"{lost} of {sum(wired.values())} vias of the DEF are missing from the layout")
print(f"gds: {sum(placed.values())} vias of {len(placed)} kinds, as in the DEF")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin shapes go to the drawn metal too, since the wires can end short of them
copied = 0
for number in METALS:
    source = layout.find_layer(number, PIN)
    if source is None:
        continue
    pins = top.shapes(source)
    copied += pins.size()
    top.shapes(layout.layer(number, DRAWN)).insert(pins)
print(f"gds: {copied} pin shapes copied to the drawn metal")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.write_context_info = False
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"gds: wrote {output}, {len(list(top.each_inst()))} instances in {top_name}")
