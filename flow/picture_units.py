# ============================================================================
# picture_units.py  Layout picture with the units in colour
# ============================================================================

import os
import re
import struct
import sys
import zlib

import numpy

# Colours by the leading name of an instance; gates that synthesis left
# without a name stay grey, filler cells are left out
UNITS = [
    ("lane",              (70, 130, 230)),
    ("u_read_rotator",    (240, 150, 40)),
    ("u_write_rotator",   (240, 150, 40)),
    ("u_post_stage",      (200, 60, 200)),
    ("u_controller",      (220, 50, 50)),
    ("u_syndrome_buffer", (40, 180, 170)),
    ("u_axi_slave",       (230, 220, 60)),
    ("u_stream",          (120, 220, 90)),
    ("u_message",         (190, 130, 90)),
    ("u_posterior",       (190, 130, 90)),
    ("u_weight",          (190, 130, 90)),
]
# Cells marked by name prefix, as PREFIX=RRGGBB words in PICTURE_MARKS, are
# drawn over all others and at least MARK_PIXELS wide and high, since a
# single cell is about one pixel at the usual resolution
MARK_PIXELS = 3
GATE = (150, 150, 150)
MACRO = (60, 90, 60)
OUTLINE = (255, 255, 255)
BACKGROUND = (0, 0, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def colour_of(instance, master):
    if master in MACROS:
        return MACRO
    name = instance.lstrip("\\")
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return GATE


def mark_of(instance):
    name = instance.replace("\\", "")
    for prefix, colour in MARKS:
        if name.startswith(prefix):
            return prefix, colour
    return None


# Cells marked by the end of their master's name, as SUFFIX=RRGGBB words in
# PICTURE_MASTER_MARKS, such as a threshold flavour, are drawn in that colour
# at their own size in place of their unit's colour
def master_mark_of(master):
    for suffix, colour in MASTER_MARKS:
        if master.endswith(suffix):
            return suffix, colour
    return None


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        png.write(chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def_path = os.environ["PICTURE_DEF"]
output = os.environ["PICTURE_FILE"]
resolution = float(os.environ.get("PICTURE_RESOLUTION", "0.2"))
sizes = lef_sizes(os.environ["PICTURE_LEFS"].split())
MACROS = set(os.environ["PICTURE_MACROS"].split())
MARKS = []
for word in os.environ.get("PICTURE_MARKS", "").split():
    prefix, _, colour = word.partition("=")
    if not prefix or len(colour) != 6:
        sys.exit("picture_units: a mark is PREFIX=RRGGBB, not " + word)
    MARKS.append((prefix, tuple(int(colour[index:index + 2], 16) for index in (0, 2, 4))))
MASTER_MARKS = []
for word in os.environ.get("PICTURE_MASTER_MARKS", "").split():
    suffix, colour = word.split("=")
    MASTER_MARKS.append((suffix, tuple(int(colour[index:index + 2], 16) for index in (0, 2, 4))))

units = None
die = None
cells = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
in_components = False
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if match:
                cells.append(match.groups())

if units is None or die is None or not cells:
    sys.exit("picture_units: no units, die area or placed cells in " + def_path)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

scale = 1.0 / (units * resolution)
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:, :] = BACKGROUND

drawn = 0
master_counts = {}
unknown = set()
marked = []
for draw_macros in (False, True):
    for instance, master, x, y, orientation in cells:
        if master.startswith("FILLER"):
            continue
        if (master in MACROS) != draw_macros:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        left = int((float(x) - die[0]) * scale)
        bottom = int((float(y) - die[1]) * scale)
        right = max(left + 1, int((float(x) - die[0] + cell_width * units) * scale))
        top = max(bottom + 1, int((float(y) - die[1] + cell_height * units) * scale))
        mark = None if draw_macros else mark_of(instance)
        if mark:
            marked.append((mark, left, bottom, right, top))
            continue
        master_mark = None if draw_macros else master_mark_of(master)
        if master_mark:
            master_counts[master_mark[0]] = master_counts.get(master_mark[0], 0) + 1
            image[height - top:height - bottom, left:right] = master_mark[1]
        else:
            image[height - top:height - bottom, left:right] = colour_of(instance, master)
        drawn += 1

# Marked cells last, grown about their centre
counts = {prefix: 0 for prefix, colour in MARKS}
for (prefix, colour), left, bottom, right, top in marked:
    grow_x = max(0, MARK_PIXELS - (right - left))
    grow_y = max(0, MARK_PIXELS - (top - bottom))
    left = max(0, left - grow_x // 2)
    right = min(width, right + grow_x - grow_x // 2)
    bottom = max(0, bottom - grow_y // 2)
    top = min(height, top + grow_y - grow_y // 2)
    image[height - top:height - bottom, left:right] = colour
    counts[prefix] += 1
    drawn += 1

if unknown:
    sys.exit("picture_units: no LEF size for " + " ".join(sorted(unknown)))

image[0, :] = OUTLINE
image[-1, :] = OUTLINE
image[:, 0] = OUTLINE
image[:, -1] = OUTLINE
write_png(output, image)
print(f"picture_units: {drawn} cells drawn, {width} x {height} pixels, {output}")
for prefix, count in counts.items():
    print(f"picture_units: {count} cells marked {prefix}")
for suffix, colour in MASTER_MARKS:
    print(f"picture_units: {master_counts.get(suffix, 0)} cells of masters ending {suffix} marked")
