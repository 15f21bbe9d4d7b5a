import math
import os
import re

import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
kit_lefs = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
    os.path.join(lef_dir, "fakeregfile_128x64.lef"),
]


# Sites and masters of the LEFs, each as (width, height) in um, masters with their class.
def read_lefs(paths):
    sites = {}
    masters = {}
    for path in paths:
        with open(path) as lef_file:
            text = lef_file.read()
        for name, body in re.findall(r"^\s*SITE (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            if size is None or kind is None:
                raise RuntimeError("%s: macro %s has no SIZE or CLASS" % (path, name))
            masters[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    return sites, masters


# Die, rows, standard cells and macros of a placed DEF, as boxes in um. Fillers are left out.
def read_def(path, sites, masters, cell_masters=None):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = [float(value) / units for value in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*);", text, re.M).group(1))]
    die = pya.DBox(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))

    rows = []
    for site, x, y, columns, lines, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site_width, site_height = sites[site]
        left = float(x) / units
        bottom = float(y) / units
        width = (int(columns) - 1) * float(step_x) / units + site_width
        height = (int(lines) - 1) * float(step_y) / units + site_height
        rows.append(pya.DBox(left, bottom, left + width, bottom + height))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = []
    macros = []
    for entry in section.split(";"):
        words = entry.split()
        if not words:
            continue
        name, master = words[1], words[2]
        if master not in masters:
            raise RuntimeError("%s: %s is a %s, which no LEF defines" % (path, name, master))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place is None:
            raise RuntimeError("%s: %s is not placed" % (path, name))
        width, height, kind = masters[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = float(place.group(1)) / units
        bottom = float(place.group(2)) / units
        box = pya.DBox(left, bottom, left + width, bottom + height)
        if kind.startswith("BLOCK"):
            macros.append(box)
        elif kind == "CORE SPACER":
            continue
        elif kind.startswith(("CORE", "ENDCAP")):
            cells.append(box)
            if cell_masters is not None:
                cell_masters.append(master)
        else:
            raise RuntimeError("%s: %s has master class %s" % (path, name, kind))
    return die, rows, cells, macros


# A picture of the die, 2000 px wide, with a band underneath for a title and a key. Every map of
# the same die gets the same frame, so that two maps can be laid side by side.
class DieMap:
    width = 2000
    band = 110

    def __init__(self, die):
        self.die = die
        margin = 0.02 * die.width()
        self.scale = self.width / (die.width() + 2 * margin)
        self.frame = pya.DBox(die.left - margin, die.bottom - margin - self.band / self.scale, die.right + margin, die.top + margin)
        self.layout = pya.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("map")
        self.styles = []
        self.font = pya.TextGenerator.default_generator()
        self.text_layer = None
        self.key_frame = None
        self.key_x = self.frame.left + 20 / self.scale

    # Layers are drawn in the order they are made, later ones on top.
    def layer(self, colour, filled=True):
        index = self.layout.layer(pya.LayerInfo(len(self.styles) + 1, 0))
        self.styles.append((index, colour, filled))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, string, x, y, height):
        if self.text_layer is None:
            self.text_layer = self.layer(0x000000)
        glyphs = self.font.text(string, self.layout.dbu, height / self.scale / self.font.dheight())
        self.top.shapes(self.text_layer).insert(glyphs.moved(pya.DVector(x, y).to_itype(self.layout.dbu)))

    def title(self, string):
        self.text(string, self.frame.left + 20 / self.scale, self.frame.bottom + 70 / self.scale, 22)

    # A swatch and its label in the key row, left to right.
    def key(self, layer, label):
        if self.key_frame is None:
            self.key_frame = self.layer(0x808080, filled=False)
        size = 28 / self.scale
        y = self.frame.bottom + 18 / self.scale
        swatch = pya.DBox(self.key_x, y, self.key_x + size, y + size)
        self.box(layer, swatch)
        self.box(self.key_frame, swatch)
        self.text(label, self.key_x + 36 / self.scale, y + 4 / self.scale, 20)
        self.key_x += (36 + 16 * len(label) + 24) / self.scale

    def save(self, image):
        outline = self.layer(0x000000, filled=False)
        self.box(outline, self.die)
        self.box(outline, self.die.enlarged(1 / self.scale, 1 / self.scale))
        view = pya.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, colour, filled in self.styles:
            info = self.layout.get_info(index)
            properties = pya.LayerProperties()
            properties.source = "%d/%d" % (info.layer, info.datatype)
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0 if filled else 1
            properties.width = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_box(self.frame)
        view.save_image(image, self.width, round(self.frame.height() * self.scale))


# Adds the area of box inside each bin of a grid with its origin at the die corner.
def spread(grid, die, size, box, weight=1.0):
    columns = len(grid)
    lines = len(grid[0])
    first_column = max(0, int(math.floor((box.left - die.left) / size)))
    last_column = min(columns - 1, int(math.ceil((box.right - die.left) / size)) - 1)
    first_line = max(0, int(math.floor((box.bottom - die.bottom) / size)))
    last_line = min(lines - 1, int(math.ceil((box.top - die.bottom) / size)) - 1)
    for column in range(first_column, last_column + 1):
        for line in range(first_line, last_line + 1):
            left = die.left + column * size
            bottom = die.bottom + line * size
            overlap = box & pya.DBox(left, bottom, left + size, bottom + size)
            if not overlap.empty():
                grid[column][line] += weight * overlap.area()


if __name__ == "__main__":
    size = float(globals().get("bin_size") or 5.0)
    sites, masters = read_lefs(kit_lefs)
    die, rows, cells, macros = read_def(def_file, sites, masters)
    if not rows:
        raise RuntimeError("%s has no rows" % def_file)
    columns = int(math.ceil(die.width() / size - 1e-6))
    lines = int(math.ceil(die.height() / size - 1e-6))

    # BIN AREAS
    # A bin's free area is its row area less the macros over the rows, and its density is the
    # standard-cell area over that. Rows may run under macros, so the macros are taken off.
    free = [[0.0] * lines for column in range(columns)]
    used = [[0.0] * lines for column in range(columns)]
    for row in rows:
        spread(free, die, size, row)
        for macro in macros:
            overlap = row & macro
            if not overlap.empty():
                spread(free, die, size, overlap, -1.0)
    for cell in cells:
        spread(used, die, size, cell)

    # DISTRIBUTION
    # Bins with less than half a bin of free area, at the row ends and beside macros, are drawn
    # but left out of the shares, where a single cell would count as a full bin.
    counted = []
    densest = (0.0, 0, 0)
    for column in range(columns):
        for line in range(lines):
            if free[column][line] >= 0.5 * size * size:
                density = used[column][line] / free[column][line]
                counted.append(density)
                densest = max(densest, (density, column, line))
    if not counted:
        raise RuntimeError("%s: no bin of %.1f um has half its area in rows" % (def_file, size))
    row_area = sum(map(sum, free))
    cell_area = sum(map(sum, used))

    print("Standard-cell density of %s, %.1f um bins, %d standard cells, %d macros" % (def_file, size, len(cells), len(macros)))
    print("Mean over the row area: %.3f (%.1f um2 of cells in %.1f um2 of rows outside macros)" % (cell_area / row_area, cell_area, row_area))
    print("Bins counted: %d of %d, the rest have less than half a bin of row area" % (len(counted), columns * lines))
    print("Densest bin: %.3f at x %.1f to %.1f um, y %.1f to %.1f um" % (
        densest[0], die.left + densest[1] * size, die.left + (densest[1] + 1) * size,
        die.bottom + densest[2] * size, die.bottom + (densest[2] + 1) * size))
    print("%-14s %8s %8s" % ("Density over", "Bins", "Share"))
    for limit in (0.5, 0.6, 0.7, 0.8):
        over = sum(1 for density in counted if density > limit)
        print("%-14.1f %8d %7.1f%%" % (limit, over, 100.0 * over / len(counted)))

    # PICTURE
    palette = [0xfffde8, 0xffffcc, 0xffeda0, 0xfed976, 0xfeb24c, 0xfd8d3c, 0xfc4e2a, 0xe31a1c, 0xbd0026, 0x800026]
    picture = DieMap(die)
    shades = [picture.layer(colour) for colour in palette]
    macro_layer = picture.layer(0xa0a0a0)
    for column in range(columns):
        for line in range(lines):
            if free[column][line] <= 0.0:
                continue
            density = used[column][line] / free[column][line]
            left = die.left + column * size
            bottom = die.bottom + line * size
            area = pya.DBox(left, bottom, left + size, bottom + size) & die
            picture.box(shades[min(int(density * 10 + 1e-9), 9)], area)
    for macro in macros:
        picture.box(macro_layer, macro)

    picture.title("STANDARD-CELL DENSITY IN %.1f UM BINS, MEAN %.2f" % (size, cell_area / row_area))
    for step, shade in enumerate(shades):
        picture.key(shade, "%.1f-%.1f" % (step / 10, (step + 1) / 10))
    picture.key(macro_layer, "MACRO")
    picture.save(image)
    print("Density map: %s" % image)
