# usage: $PYTHON_EXE scripts/picture.py LEVEL DEF PNG WIDTH LEF...
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

level, def_path, png_path, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
lef_paths = sys.argv[5:]

# units by instance name, first match wins, and their colours
UNITS = {
    "srf_part": [
        ("ingress", r"u_front\.u_(ingress|parser)", "#4e79a7"),
        ("front", r"u_front\.|u_accum\.(rec_|a_|b_|c_|term_|value_hop|phase)", "#59a14f"),
        ("lanes", r"u_accum\.g_lane", "#f28e2b"),
        ("rmw", r"u_accum\.g_bank", "#e15759"),
        ("readout", r"u_accum\.", "#edc948"),
        ("test", r"u_mbist|scan_|[a-z][a-z_]*(\[\d+\])?\$", "#b07aa1"),
    ],
    "scad_srf": [
        ("stream_in", r"u_stream_in|u_dispatch", "#4e79a7"),
        ("collect", r"u_collect", "#edc948"),
        ("normalizer", r"u_normalizer", "#59a14f"),
        ("stream_out", r"u_stream_out", "#f28e2b"),
        ("control", r"u_(ahb_regs|tap|bist_ctrl|core_reset_sync|hclk_mux|core_clock_mux)|scan_|[a-z][a-z_]*(\[\d+\])?\$", "#b07aa1"),
    ],
}[level]
CLOCK = r"clkbuf|clkload|macro_clock_root|register_root_delay"
PHYSICAL = r"TAPCELL|FILLER|DECAP|FILL"
BACKGROUND = "#14181e"
CORE = "#1d232b"
BLOCK_FILL = "#2b323c"
BLOCK_EDGE = "#c8ccd2"
CLOCK_COLOUR = "#7f7f7f"


def rgb(text):
    return tuple(int(text[i:i + 2], 16) for i in (1, 3, 5))


# cell sizes from the LEF files
sizes = {}
blocks = set()
for path in lef_paths:
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                blocks.add(macro)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None

# components and connections from the DEF
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
cells = {}
nets = []
section = None
dbu = 1000
with open(def_path) as design:
    for line in design:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                members = None
        elif section == "components":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = placed.match(line)
            if match and not re.match(PHYSICAL, match.group(2)):
                name = match.group(1).replace("\\", "")
                cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        elif section == "nets":
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                members = []
                nets.append(members)
                text = text[2:]
            if members is None or text.startswith(("+", "NEW")):
                continue
            members.extend(name.replace("\\", "") for name in pin.findall(text) if name != "PIN")

missing = sorted({master for master, *_ in cells.values() if master not in sizes})
if missing:
    sys.exit(f"no LEF size for {len(missing)} masters, first {missing[0]}")

# unit of each named cell, then of the others by their neighbours
unit = {}
for name in cells:
    if re.match(CLOCK, name):
        unit[name] = "clock"
        continue
    for key, pattern, _ in UNITS:
        if re.match(pattern, name):
            unit[name] = key
            break
neighbours = defaultdict(list)
for members in nets:
    members = [name for name in members if name in cells and unit.get(name) != "clock"]
    if len(members) <= 40:
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
while True:
    found = {}
    for name in cells:
        if name not in unit and cells[name][0] not in blocks:
            votes = Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
    if not found:
        break
    unit.update(found)

# cell area per unit on the pixel grid
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
keys = [key for key, _, _ in UNITS] + ["clock"]
planes = numpy.zeros((len(keys), height, width))
outlines = []
for name, (master, x, y, orient) in cells.items():
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    if master in blocks:
        outlines.append((x, y, x + w * dbu, y + h * dbu))
        continue
    if name not in unit:
        continue
    column = min(int((x + w * dbu / 2 - die[0]) * scale), width - 1)
    row = min(int((y + h * dbu / 2 - die[1]) * scale), height - 1)
    planes[keys.index(unit[name]), row, column] += w * h

# smooth over about 2 um, then colour by the densest unit, shaded by the total
reach = max(1, int(round(1.0 * scale * dbu)))
span = 2 * reach + 1
padded = numpy.pad(planes, ((0, 0), (reach, reach), (reach, reach)))
smooth = sum(padded[:, i:i + height, j:j + width] for i in range(span) for j in range(span)) / span ** 2
pixel_area = (1 / scale / dbu) ** 2
density = smooth.sum(axis=0) / pixel_area
dominant = smooth.argmax(axis=0)
shades = (0.45, 0.7, 1.0)
shade = numpy.digitize(density, (0.12, 0.3))
palette = [rgb(BACKGROUND), rgb(CORE), rgb(BLOCK_FILL), rgb(BLOCK_EDGE)]
colours = [rgb(colour) for _, _, colour in UNITS] + [rgb(CLOCK_COLOUR)]
for colour in colours:
    for factor in shades:
        palette.append(tuple(int(channel * factor) for channel in colour))
image = numpy.full((height, width), 1, dtype=numpy.uint8)
filled = density > 0.02
image[filled] = (4 + dominant * len(shades) + shade)[filled]


def box(x0, y0, x1, y1):
    left = int(round((x0 - die[0]) * scale))
    right = max(int(round((x1 - die[0]) * scale)), left + 1)
    bottom = int(round((y0 - die[1]) * scale))
    top = max(int(round((y1 - die[1]) * scale)), bottom + 1)
    return max(left, 0), max(bottom, 0), min(right, width), min(top, height)


# macros and partitions as outlined blocks
for x0, y0, x1, y1 in outlines:
    left, bottom, right, top = box(x0, y0, x1, y1)
    image[bottom:top, left:right] = 3
    image[bottom + 1:top - 1, left + 1:right - 1] = 2

image = image[::-1]


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))


raw = b"".join(b"\x00" + bytes(row) for row in image)
with open(png_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    png.write(chunk(b"PLTE", bytes(channel for colour in palette for channel in colour)))
    png.write(chunk(b"tEXt", b"Software\x00scripts/picture.py"))
    png.write(chunk(b"tEXt", b"Source\x00" + def_path.encode()))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))

counts = Counter(unit.get(name, "none") for name, (master, *_) in cells.items() if master not in blocks)
print(png_path, width, height, " ".join(f"{key} {counts[key]}" for key in keys + ["none"]))
