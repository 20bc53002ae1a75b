# ============================================================================
# eco_picture.py    ECO layout with its cells and terms marked
# ============================================================================

import os
import re

import pya

# KLayout ends with exit code 0 on sys.exit, so faults are raised instead.
def fail(message):
    raise RuntimeError(f"eco_picture: {message}")


def argument(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def_file = argument("def_file")
start_file = argument("start_def")
picture_file = argument("picture_file")
width_px = 1200
marker_um = 14.0

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]

# ----------------------------------------------------------------------------
# Cell sizes and placed instances
# ----------------------------------------------------------------------------
sizes = {}
for path in lef_files:
    master = None
    with open(path) as file:
        for line in file:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))

component = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    cells = {}
    die = None
    scale = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y), orient)
    if die is None or scale is None or not cells:
        fail(f"no outline or no components in {path}")
    return cells, die, scale


cells, die, scale = read_def(def_file)
start_cells, start_die, start_scale = read_def(start_file)
if start_scale != scale or start_die != die:
    fail("the ECO layout and its start differ in units or outline")


def logic(master):
    return not master.startswith(("sg13g2_fill", "sg13g2_decap"))


added = [name for name, (master, *_) in cells.items() if name not in start_cells and logic(master)]
terms = [name for name in added if re.search(r"_term_\d+$", name)]
added = [name for name in added if name not in terms]
removed = [name for name, (master, *_) in start_cells.items() if name not in cells and logic(master)]


def box_of(master, x, y, orient):
    if master not in sizes:
        fail(f"no LEF size for {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + round(width * scale), y + round(height * scale))


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("eco")


def layer(number):
    return layout.layer(number, 0)


kept = pya.Region()
for name, (master, x, y, orient) in cells.items():
    if not logic(master) or name in added or name in terms:
        continue
    box = box_of(master, x, y, orient)
    if master.startswith("RM_IHPSG13"):
        top.shapes(layer(2)).insert(box)
    else:
        kept.insert(box)
top.shapes(layer(1)).insert(kept.merged())

# Each added or removed cell gets a square marker, since a single cell is
# below one pixel at this scale.
half = round(marker_um * scale / 2)
for number, names, source, size in ((10, added, cells, half), (11, removed, start_cells, half),
                                   (12, terms, cells, 2 * half)):
    markers = pya.Region()
    for name in names:
        centre = box_of(*source[name]).center()
        markers.insert(pya.Box(centre.x - size, centre.y - size, centre.x + size, centre.y + size))
    top.shapes(layer(number)).insert(markers.merged())

outline = pya.Region(die)
top.shapes(layer(3)).insert(outline - outline.sized(-round(4 * scale)))

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
text_height = 48.0
generator = pya.TextGenerator.default_generator()


def write(text, x, y):
    shapes = generator.text(text, layout.dbu, text_height)
    shapes.move(round(x * scale), round(y * scale))
    top.shapes(layer(4)).insert(shapes)


die_width = die.width() / scale
die_height = die.height() / scale
legend_x = die_width + 120
swatch = 90.0
entries = [(f"difference terms of the read data ({len(terms)})", 12),
           (f"other cells added by the ECO ({len(added)})", 10),
           (f"cells removed by the ECO ({len(removed)})", 11),
           ("release 1.0 cells", 1),
           ("SRAM macro", 2)]
y = die_height - swatch
for label, number in entries:
    top.shapes(layer(number)).insert(pya.DBox(legend_x, y, legend_x + swatch, y + swatch).to_itype(layout.dbu))
    write(label, legend_x + swatch + 40, y + 20)
    y -= swatch + 60

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def show(number, colour, frame=None):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


show(1, 0xd4d4d4)
show(2, 0xa8a8a8, 0x404040)
show(11, 0x2060d0)
show(10, 0xd02020)
show(12, 0x10a030, 0x000000)
show(3, 0x000000)
show(4, 0x000000)

view.max_hier()
margin = 40.0
extent = pya.DBox(-margin, -margin, legend_x + 1400, die_height + margin)
view.zoom_box(extent)
height_px = round(width_px * extent.height() / extent.width())
view.save_image(picture_file, width_px, height_px)

print(f"eco_picture: {len(terms)} difference terms and {len(added)} other cells added, {len(removed)} removed")
print(f"eco_picture: {picture_file}, {width_px} x {height_px} pixels")
