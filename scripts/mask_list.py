# ============================================================================
# mask_list.py  Layers changed between two GDS files
# ============================================================================

import argparse
import collections
import os
import re
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may touch these masks and no others. V4 joins M4 to M5
# and must not change either
METAL_ONLY = ("M1", "M2", "M3", "M4", "V1", "V2", "V3")

PURPOSES = ("drawing", "pin", "label", "net", "blockage")

start = time.time()
report_lines = []


def say(line=""):
    print(line)
    report_lines.append(line)


def write_report(path):
    directory = os.path.dirname(os.path.abspath(path))
    os.makedirs(directory, exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")


def close(message):
    say(f"mask_list: FAIL {message}")
    try:
        write_report(arguments.report)
    except (OSError, NameError):
        pass


def stop(message):
    close(message)
    sys.exit(1)


# An exception still leaves a FAIL line in the report
def unexpected(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    close(f"{kind.__name__}: {value}")


sys.excepthook = unexpected


# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="List the layers that differ between two GDS files")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("report")
parser.add_argument("--tech", default=os.environ.get("MASK_LIST_TECH", ""),
                    help="KLayout technology file of the kit (.lyt)")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------

# The technology's stream map names the routing layers (M1, M1.LABEL, V1).
# Its layer properties name the rest, such as the base layers of the cells,
# after the layer and datatype ("1 / 0 well drawing")
def read_layer_names(tech_file):
    technology = db.Technology()
    technology.load(tech_file)
    names = {}
    options = technology.load_layout_options
    config = options.lefdef_config
    stream_map = config.layer_map
    for line in stream_map.to_string().splitlines():
        name, _, source = line.partition(" : ")
        layer, _, datatype = source.strip().partition("/")
        if layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name.strip())

    properties_file = os.path.join(os.path.dirname(tech_file), technology.layer_properties_file)
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0]
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    return names


# The mask of a name is its layer without the purpose (M1.PIN, "M1 blockage")
def mask_of(name):
    if name is None:
        return None
    if "." in name:
        return name.split(".")[0]
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1])
    return name


if not arguments.tech or not os.path.isfile(arguments.tech):
    stop(f"no technology file '{arguments.tech}' for the layer names")
try:
    layer_names = read_layer_names(arguments.tech)
except (OSError, RuntimeError, ElementTree.ParseError) as error:
    stop(f"layer names unreadable from {arguments.tech}: {error}")
if not any(mask_of(name) == "M1" for name in layer_names.values()):
    stop(f"no M1 in the layer names of {arguments.tech}")

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        stop(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} unreadable: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells: {' '.join(sorted(cell.name for cell in tops)[:5])}")
    return layout, tops[0]


say(f"mask_list: old {os.path.abspath(arguments.old)}")
say(f"mask_list: new {os.path.abspath(arguments.new)}")
old_layout, old_top = read_layout(arguments.old)
new_layout, new_top = read_layout(arguments.new)
read_seconds = time.time() - start

if old_top.name != new_top.name:
    stop(f"top cells differ: {old_top.name} in the old file, {new_top.name} in the new one")
if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
    stop(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")

# ----------------------------------------------------------------------------
# Comparison of the hierarchies
# ----------------------------------------------------------------------------

# Cells are matched by name. Each pair reports the shapes and the instances
# found on one side only. Boxes and paths are compared as polygons, and
# properties (net and instance names) are left out, since they make no mask
removed_shapes = collections.defaultdict(collections.Counter)
added_shapes = collections.defaultdict(collections.Counter)
removed_instances = collections.defaultdict(collections.Counter)
added_instances = collections.defaultdict(collections.Counter)
current = {"cell": None, "layer": None}
units = []


def begin_cell(old_cell, new_cell):
    current["cell"] = old_cell.name


def begin_layer(layer, old_index, new_index):
    current["layer"] = (layer.layer, layer.datatype)


def shape_removed(shape, property_id):
    removed_shapes[current["cell"]][current["layer"]] += 1


def shape_added(shape, property_id):
    added_shapes[current["cell"]][current["layer"]] += 1


def instance_removed(instance, property_id):
    removed_instances[current["cell"]][instance.cell_index] += instance.size()


def instance_added(instance, property_id):
    added_instances[current["cell"]][instance.cell_index] += instance.size()


def units_differ(old_units, new_units):
    units.append((old_units, new_units))


difference = db.LayoutDiff()
difference.on_dbu_differs = units_differ
difference.on_begin_cell = begin_cell
difference.on_begin_layer = begin_layer
difference.on_instance_in_a_only = instance_removed
difference.on_instance_in_b_only = instance_added
for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
    setattr(difference, f"on_{kind}_in_a_only", shape_removed)
    setattr(difference, f"on_{kind}_in_b_only", shape_added)

flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
         | db.LayoutDiff.NoTextDetails | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
         | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.DontSummarizeMissingLayers)
try:
    identical = difference.compare(old_top, new_top, flags, 0)
except RuntimeError as error:
    stop(f"comparison failed: {error}")
if units:
    stop(f"database units differ: {units[0][0]} and {units[0][1]} um")
compare_seconds = time.time() - start - read_seconds

# ----------------------------------------------------------------------------
# Shapes per layer
# ----------------------------------------------------------------------------

# Shapes of a cell with its subcells, by layer and datatype
flat_cache = {}


def flat_count(layout, cell_index):
    key = (id(layout), cell_index)
    if key in flat_cache:
        return flat_cache[key]
    cell = layout.cell(cell_index)
    count = collections.Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            count[(info.layer, info.datatype)] += size
    for instance in cell.each_inst():
        for layer, size in flat_count(layout, instance.cell_index).items():
            count[layer] += size * instance.size()
    flat_cache[key] = count
    return count


# Placements of each child within a cell of the new layout
def placements(cell, child_indexes):
    count = collections.Counter()
    iterator = cell.begin_instances_rec()
    iterator.max_depth = 0
    iterator.targets = list(child_indexes)
    while not iterator.at_end():
        count[iterator.inst_cell().cell_index()] += 1
        iterator.next()
    return count


# A cell's change is its own shapes, its removed and added instances in
# full, and the change of each child it holds on both sides, once for every
# placement the two sides share. A moved cell so counts against its base
# layers, and an edited cell against each layer it changes
change_cache = {}


def change_of(name):
    if name in change_cache:
        return change_cache[name]
    removed = collections.Counter(removed_shapes.get(name, {}))
    added = collections.Counter(added_shapes.get(name, {}))
    for child, number in removed_instances.get(name, {}).items():
        for layer, size in flat_count(old_layout, child).items():
            removed[layer] += size * number
    new_children = collections.Counter()
    for child, number in added_instances.get(name, {}).items():
        new_children[new_layout.cell(child).name] += number
        for layer, size in flat_count(new_layout, child).items():
            added[layer] += size * number

    cell = new_layout.cell(name)
    changed_children = {}
    for child_index in cell.each_child_cell():
        child_name = new_layout.cell(child_index).name
        if old_layout.has_cell(child_name):
            child_removed, child_added = change_of(child_name)
            if child_removed or child_added:
                changed_children[child_index] = (child_name, child_removed, child_added)
    if changed_children:
        for child_index, number in placements(cell, changed_children).items():
            child_name, child_removed, child_added = changed_children[child_index]
            shared = number - new_children[child_name]
            for layer, size in child_removed.items():
                removed[layer] += size * shared
            for layer, size in child_added.items():
                added[layer] += size * shared

    change_cache[name] = (removed, added)
    return removed, added


top_removed, top_added = change_of(new_top.name)
changed_layers = sorted(set(top_removed) | set(top_added))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say(f"mask_list: top cell {new_top.name}, {old_layout.cells()} and {new_layout.cells()} cells")
say(f"mask_list: allowed masks {' '.join(METAL_ONLY)}. V4, between M4 and M5, is outside them")
say()

rows = []
outside = []
for layer in changed_layers:
    name = layer_names.get(layer)
    mask = mask_of(name)
    allowed = mask in METAL_ONLY
    rows.append((name or "unnamed", f"{layer[0]}/{layer[1]}", top_added[layer], top_removed[layer],
                 "yes" if allowed else "no"))
    if not allowed:
        outside.append(rows[-1])

say(f"{'Layer':<16} {'GDS':>8} {'Added':>10} {'Removed':>10} {'Changed':>10}  Allowed")
for name, source, added, removed, allowed in rows:
    say(f"{name:<16} {source:>8} {added:>10} {removed:>10} {added + removed:>10}  {allowed}")
total_added = sum(top_added.values())
total_removed = sum(top_removed.values())
say(f"{'Total':<16} {'':>8} {total_added:>10} {total_removed:>10} {total_added + total_removed:>10}")
say()

# Cells behind the counts
old_only = sorted(cell.name for cell in old_layout.each_cell() if not new_layout.has_cell(cell.name))
new_only = sorted(cell.name for cell in new_layout.each_cell() if not old_layout.has_cell(cell.name))
edited = sorted(name for name in set(removed_shapes) | set(added_shapes) if name != new_top.name)
instances_removed = sum(removed_instances[new_top.name].values())
instances_added = sum(added_instances[new_top.name].values())
say(f"mask_list: {instances_removed} instances removed and {instances_added} added in {new_top.name}")
moved_cells = collections.Counter()
for child, number in removed_instances[new_top.name].items():
    moved_cells[old_layout.cell(child).name] += number
for child, number in added_instances[new_top.name].items():
    moved_cells[new_layout.cell(child).name] += number
if moved_cells:
    say("mask_list: most changed instances " + ", ".join(f"{name} {number}"
                                                         for name, number in moved_cells.most_common(8)))
if edited:
    say(f"mask_list: {len(edited)} cells edited, such as {' '.join(edited[:8])}")
if old_only or new_only:
    say(f"mask_list: {len(old_only)} cells only in the old file, {len(new_only)} only in the new one, "
        f"such as {' '.join((old_only + new_only)[:8])}")

peak_gb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
say(f"mask_list: read in {read_seconds:.0f} s, compared in {compare_seconds:.0f} s, "
    f"{time.time() - start:.0f} s in all, peak memory {peak_gb:.1f} GB")

# The comparison's own verdict guards the counts: identical hierarchies
# must leave no change, and a difference must leave at least one
if identical != (not changed_layers):
    stop(f"the comparison found the layouts {'identical' if identical else 'different'}, "
         f"but {len(changed_layers)} layers counted as changed")

for name, source, added, removed, allowed in outside:
    say(f"mask_list: FAIL {name} ({source}) changed, {added} shapes added and {removed} removed")
if outside:
    stop(f"{len(outside)} of {len(rows)} changed layers are outside {' '.join(METAL_ONLY)}")
if rows:
    say(f"mask_list: PASS {len(rows)} changed layers, all within {' '.join(METAL_ONLY)}")
else:
    say("mask_list: PASS no layer differs")
write_report(arguments.report)
