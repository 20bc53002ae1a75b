# ============================================================================
# unit_picture.py    Placement picture with the units marked
# ============================================================================

import fnmatch
import os
import re

import pya

# KLayout ends with exit code 0 on sys.exit, so faults are raised instead.
def fail(message):
    raise RuntimeError(f"unit_picture: {message}")


def argument(name):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def_file = argument("def_file")
picture_file = argument("picture_file")
width_px = 1200

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
             os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]

# Units by instance name prefix, as rtl/dtu.sv names them, and their colours
units = [
    ("comparator array",          ["g_cmp*"],                                  0x2060d0),
    ("watch-bus input",           ["u_wb_in.*"],                               0x00a8b8),
    ("sequencer",                 ["u_seq.*"],                                 0xd02020),
    ("packer, timestamp and\ntrace buffer logic",
                                  ["u_packer.*", "u_tstamp.*", "u_trace_sel.*", "u_trace_buf.*"],
                                                                               0xf08c00),
    ("FIFO",                      ["u_cdc_fifo.*"],                            0x8030c0),
    ("core side",                 ["u_core.*", "u_core_link.*"],               0x20a030),
    ("AHB slave and registers",   ["u_ahb.*", "u_regs.*"],                     0xe030c8),
    ("TAP",                       ["u_tap.*", "u_tck_mux*"],                   0x7a5200),
    ("clock controllers",         ["u_occ_bus.*", "u_occ_core.*"],             0x000000),
]
other_colour = 0xd4d4d4
macro_colour = 0xa8a8a8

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
instances = []
die = None
scale = None
with open(def_file) as file:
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
                instances.append((name.replace("\\", ""), master, int(x), int(y), orient))
if die is None or scale is None or not instances:
    fail(f"no outline or no components in {def_file}")

# ----------------------------------------------------------------------------
# Shapes by unit
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("units")
regions = [pya.Region() for _ in units]
other = pya.Region()
macros = []
missing = set()
for name, master, x, y, orient in instances:
    if master.startswith("sg13g2_fill"):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + round(width * scale), y + round(height * scale))
    if master.startswith("RM_IHPSG13"):
        macros.append((name, master, box))
        continue
    for index, (_, patterns, _) in enumerate(units):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            regions[index].insert(box)
            break
    else:
        other.insert(box)
if missing:
    fail(f"no LEF size for {sorted(missing)}")
for (label, _, _), region in zip(units, regions):
    if region.is_empty():
        fail(f"no cell of the unit '{label}' was found")


def layer(number):
    return layout.layer(number, 0)


top.shapes(layer(1)).insert(other.merged())
for index, region in enumerate(regions):
    top.shapes(layer(10 + index)).insert(region.merged())
for _, _, box in macros:
    top.shapes(layer(2)).insert(box)

# Small units get a frame round their cells, so that they can be found.
for index, region in enumerate(regions):
    frame = region.bbox()
    if frame.width() * frame.height() < 0.02 * die.width() * die.height():
        outline = pya.Region(frame.enlarged(round(15 * scale), round(15 * scale)))
        top.shapes(layer(3)).insert(outline - outline.sized(-round(4 * scale)))

# Die outline
outline = pya.Region(die)
top.shapes(layer(3)).insert(outline - outline.sized(-round(4 * scale)))

# ----------------------------------------------------------------------------
# Labels and legend
# ----------------------------------------------------------------------------
text_height = 48.0
generator = pya.TextGenerator.default_generator()


def write(text, x, y, height=text_height):
    lines = text.split("\n")
    for number, line in enumerate(lines):
        shapes = generator.text(line, layout.dbu, height)
        shapes.move(round(x * scale), round((y - number * height * 1.3) * scale))
        top.shapes(layer(4)).insert(shapes)


# One label for each macro column, above its top macro
columns = {}
for name, master, box in macros:
    group = "FIFO SRAMs" if name.startswith("u_cdc_fifo") else "trace buffer SRAMs"
    columns.setdefault((group, box.left), []).append(box)
for (group, _), boxes in columns.items():
    lowest = min(boxes, key=lambda box: box.bottom)
    write(group, lowest.left / scale + 20, lowest.bottom / scale + 20)

# Legend to the right of the die
die_width = die.width() / scale
die_height = die.height() / scale
legend_x = die_width + 120
swatch = 90.0
entries = [(label, 10 + index) for index, (label, _, _) in enumerate(units)]
entries += [("SRAM macro", 2), ("other cells", 1)]
y = die_height - swatch
for label, number in entries:
    swatch_box = pya.DBox(legend_x, y, legend_x + swatch, y + swatch)
    top.shapes(layer(number)).insert(swatch_box.to_itype(layout.dbu))
    write(label, legend_x + swatch + 40, y + 20)
    y -= swatch + 60 + text_height * 1.3 * label.count("\n")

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


show(1, other_colour)
show(2, macro_colour, 0x404040)
for index, (_, _, colour) in enumerate(units):
    show(10 + index, colour)
show(3, 0x000000)
show(4, 0x000000)

view.max_hier()
margin = 40.0
extent = pya.DBox(-margin, -margin, legend_x + 1250, die_height + margin)
view.zoom_box(extent)
height_px = round(width_px * extent.height() / extent.width())
view.save_image(picture_file, width_px, height_px)

counts = ", ".join(f"{label.replace(chr(10), ' ')} {region.count()}" for (label, _, _), region in zip(units, regions))
print(f"unit_picture: cells by unit: {counts}, other {other.count()}, macros {len(macros)}")
print(f"unit_picture: {picture_file}, {width_px} x {height_px} pixels")
