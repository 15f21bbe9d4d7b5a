import collections
import math
import os
import re
import sys

import pya

# The frame and the DEF reader come from the density map, so that the two maps line up.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import density_map

# DRC REPORT
# Each marker takes three lines in this order. Any other line stops the script, since a marker
# skipped here would be missing from the counts.
patterns = [
    ("type", re.compile(r"violation type: (.+)")),
    ("sources", re.compile(r"srcs:(.*)")),
    ("box", re.compile(r"bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)")),
]
if not os.path.isfile(drc_report):
    raise RuntimeError("%s does not exist" % drc_report)
markers = []
step = 0
with open(drc_report) as report:
    for number, line in enumerate(report, 1):
        field, pattern = patterns[step]
        match = pattern.fullmatch(line.strip())
        if match is None:
            raise RuntimeError("%s:%d: expected the %s of a marker, read: %s" % (drc_report, number, field, line.rstrip()))
        if field == "type":
            kind = match.group(1).strip()
        elif field == "box":
            x0, y0, x1, y1 = (float(match.group(index)) for index in range(1, 5))
            markers.append((kind, match.group(5), pya.DPoint((x0 + x1) / 2, (y0 + y1) / 2)))
        step = (step + 1) % len(patterns)
if step:
    raise RuntimeError("%s ends inside a marker" % drc_report)

sites, masters = density_map.read_lefs(density_map.kit_lefs)
cell_masters = []
die, rows, cells, macros = density_map.read_def(def_file, sites, masters, cell_masters)

# COUNTS BY TYPE AND LAYER
by_type = collections.Counter(kind for kind, layer, centre in markers)
by_layer = collections.Counter(layer for kind, layer, centre in markers)
by_both = collections.Counter((kind, layer) for kind, layer, centre in markers)
layers = sorted(by_layer, key=lambda name: (re.sub(r"\d+$", "", name) != "M", int(re.sub(r"\D", "", name) or 0), name))
type_width = max([len(kind) for kind in by_type] + [len("Type")])
print("Router markers in %s: %d" % (drc_report, len(markers)))
print("%-*s" % (type_width, "Type") + "".join("%8s" % layer for layer in layers) + "%8s" % "Total")
for kind in sorted(by_type, key=lambda name: (-by_type[name], name)):
    print("%-*s" % (type_width, kind) + "".join("%8d" % by_both[kind, layer] for layer in layers) + "%8d" % by_type[kind])
print("%-*s" % (type_width, "Total") + "".join("%8d" % by_layer[layer] for layer in layers) + "%8d" % len(markers))

# DENSEST WINDOWS
# Windows tile the die from its lower left corner, and a marker counts in the window that holds
# the centre of its box.
size = float(globals().get("window_size") or 10.0)
windows = collections.defaultdict(list)
outside = 0
for kind, layer, centre in markers:
    if not die.contains(centre):
        outside += 1
        continue
    column = min(int((centre.x - die.left) / size), int(math.ceil(die.width() / size)) - 1)
    line = min(int((centre.y - die.bottom) / size), int(math.ceil(die.height() / size)) - 1)
    windows[column, line].append(kind)
print()
print("Densest %.0f x %.0f um windows (markers in %d of %d windows, %d outside the die)" % (
    size, size, len(windows), math.ceil(die.width() / size) * math.ceil(die.height() / size), outside))
print("%-24s %8s  %s" % ("Window (um)", "Markers", "Main type"))
for (column, line), kinds in sorted(windows.items(), key=lambda item: (-len(item[1]), item[0]))[:10]:
    corner = "%.0f,%.0f to %.0f,%.0f" % (die.left + column * size, die.bottom + line * size,
                                        die.left + (column + 1) * size, die.bottom + (line + 1) * size)
    main, count = collections.Counter(kinds).most_common(1)[0]
    print("%-24s %8d  %s (%d)" % (corner, len(kinds), main, count))

# MARKERS BY CELL
# A marker on M1, V1 or M2 counts against the standard cell whose outline holds the centre of its box,
# with the threshold flavour dropped from the master's name. Fillers and taps count as cells too.
pin_layers = ("M1", "V1", "M2")
column_width = 5.0
columns = collections.defaultdict(list)
for index, box in enumerate(cells):
    for column in range(int(box.left // column_width), int(box.right // column_width) + 1):
        columns[column].append(index)
def family(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
cells_of = collections.Counter(family(master) for master in cell_masters)
markers_of = collections.Counter()
pin_markers = 0
between = 0
for kind, layer, centre in markers:
    if layer not in pin_layers:
        continue
    pin_markers += 1
    holders = [index for index in columns[int(centre.x // column_width)] if cells[index].contains(centre)]
    if not holders:
        between += 1
        continue
    markers_of[family(cell_masters[holders[0]])] += 1
print()
print("Markers on %s by the cell under them: %d, %d over no cell" % (", ".join(pin_layers), pin_markers, between))
print("%-16s %8s %8s %8s %10s" % ("Cell", "Cells", "Markers", "Share", "Per cell"))
for name, count in markers_of.most_common(15):
    print("%-16s %8d %8d %7.1f%% %10.3f" % (name, cells_of[name], count, 100.0 * count / max(pin_markers, 1),
                                              count / max(cells_of[name], 1)))

# PICTURE
# The most common layer is drawn first, so that the rarer ones stay visible on top.
colours = {
    "M1": 0x707070,
    "M2": 0x2f6fd0,
    "M3": 0xd03030,
    "M4": 0x20a040,
    "M5": 0xe08a00,
    "M6": 0x8a40c0,
    "M7": 0x10a8b0,
}
picture = density_map.DieMap(die)
macro_layer = picture.layer(0xe0e0e0)
for macro in macros:
    picture.box(macro_layer, macro)
dot = 2 / picture.scale
shown = {}
for layer in sorted(layers, key=lambda name: -by_layer[name]):
    if layer in colours:
        colour = colours[layer]
    elif layer.startswith("V") and "M" + layer[1:] in colours:
        colour = (colours["M" + layer[1:]] >> 1) & 0x7f7f7f
    else:
        colour = 0x000000
    shown[layer] = picture.layer(colour)
for kind, layer, centre in markers:
    picture.box(shown[layer], pya.DBox(centre.x - dot, centre.y - dot, centre.x + dot, centre.y + dot))

picture.title("DETAILED-ROUTER MARKERS BY LAYER, %d IN ALL" % len(markers))
for layer in layers:
    picture.key(shown[layer], "%s %d" % (layer, by_layer[layer]))
picture.key(macro_layer, "MACRO")
picture.save(image)
print()
print("Marker map: %s" % image)
