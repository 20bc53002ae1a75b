# ============================================================================
# views_gds.py    Hand-off GDS read back against the LEF
# ============================================================================

import os
import re

import pya

# KLayout ends with exit code 0 on sys.exit, so a failed check is raised.
part = "gds"
view_dir = globals().get("view_dir")
top_name = globals().get("top")
if not view_dir or not top_name:
    raise RuntimeError("views-check: gds: -rd view_dir=... and -rd top=... are needed")

gds_file = os.path.join(view_dir, top_name + ".gds")
lef_file = os.path.join(view_dir, top_name + ".lef")
failures = []


def fail(message):
    failures.append(message)
    print(f"views-check: {part}: {message}")


for path in (gds_file, lef_file):
    if not os.path.isfile(path):
        raise RuntimeError(f"views-check: {part}: {path} is missing")

# ----------------------------------------------------------------------------
# LEF outline and pin names
# ----------------------------------------------------------------------------
with open(lef_file) as file:
    lef = file.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not size:
    raise RuntimeError(f"views-check: {part}: {lef_file} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))
lef_pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells {tops}, expected [{top_name}]")
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"views-check: {part}: no cell {top_name}")

box = top.dbbox()
expected = pya.DBox(0, 0, width, height)
tolerance = layout.dbu / 2
if any(abs(a - b) > tolerance for a, b in zip(
        (box.left, box.bottom, box.right, box.top),
        (expected.left, expected.bottom, expected.right, expected.top))):
    fail(f"bounding box {box}, LEF SIZE {width} x {height} um")

# Pin labels on the text datatype of each metal, against the LEF pins
labels = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 25:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
missing = sorted(lef_pins - labels)
extra = sorted(labels - lef_pins)
for name in missing[:10]:
    fail(f"pin {name} has no label in the GDS")
if len(missing) > 10:
    fail(f"{len(missing) - 10} more pins without a label")
for name in extra[:10]:
    fail(f"label {name} is no pin of the LEF")

print(f"views-check: {part}: top cell {top_name}, bounding box {box.width():.2f} x {box.height():.2f} um, "
      f"{len(list(top.called_cells()))} cells below it, {len(labels)} pin labels for {len(lef_pins)} LEF pins")
if failures:
    print(f"views-check: {part} FAIL ({len(failures)} problems)")
    raise RuntimeError(f"views-check: {part} failed")
print(f"views-check: {part} PASS")
