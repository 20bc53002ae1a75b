# ============================================================================
# merge_gds.py    Final DEF and kit cell layouts into one GDS
# ============================================================================

import os

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
cells = os.path.join(kit, "libs.ref", "sg13g2_stdcell")
srams = os.path.join(kit, "libs.ref", "sg13g2_sram")
sram_masters = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The SRAM layouts hold empty placeholder cells of the bit-cell kit.
allowed_empty = ("RM_IHPSG13_1P_BITKIT_", "RM_IHPSG13_2P_BITKIT_")


# KLayout ends with exit code 0 on sys.exit, so faults are raised instead.
def fail(message):
    raise RuntimeError(f"merge_gds: {message}")


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"-rd {name}=... is missing")
    return value


def_file = argument("def_file")
gds_file = argument("gds_file")
lef_files = argument("lef_files", " ".join(
    [os.path.join(cells, "lef", "sg13g2_tech.lef"), os.path.join(cells, "lef", "sg13g2_stdcell.lef")]
    + [os.path.join(srams, "lef", master + ".lef") for master in sram_masters])).split()
cell_gds = argument("cell_gds", " ".join(
    [os.path.join(cells, "gds", "sg13g2_stdcell.gds")]
    + [os.path.join(srams, "gds", master + ".gds") for master in sram_masters])).split()

for path in [def_file] + lef_files + cell_gds:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# ----------------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------------
# Every LEF macro is taken as a placeholder for its GDS cell, so no LEF
# geometry reaches the layout. Shapes the layer map does not name are
# dropped, and pins keep datatype 2 of the kit's map.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
options.create_other_layers = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
for path in cell_gds:
    layout.read(path)

# Library cells that the design does not use come in as top cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith(allowed_empty):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    fail(f"expected one top cell {top.name}, found {tops}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds_file, save)

instances = sum(1 for _ in top.each_inst())
print(f"merge_gds: {gds_file} written, top cell {top.name}, {instances} instances, "
      f"{len(list(top.called_cells()))} cells")
