#!/usr/bin/env python3
# ============================================================================
# tm2_spacing.py    TopMetal2 wide-line spacing (TM2.bR) on a layout
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as kdb

# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------
# IHP SG13G2 layout rules, TM2.bR: 5.0 um between TopMetal2 lines where one
# of them is wider than 5.0 um and they run side by side for more than 50 um.
WIDE_LINE   = 5.0
MIN_SPACE   = 5.0
PARALLEL    = 50.0
GDS_LAYER   = (134, 0)
REPORT_GAP  = 100.0
PRINT_LIMIT = 20


def arguments():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing")
    parser.add_argument("layout", help="DEF or GDS of the block")
    parser.add_argument("--report", help="file for the list of violations")
    return parser.parse_args()


def fail(message, status=2):
    print(f"TM2 SPACING FAIL: {message}")
    sys.exit(status)


# ----------------------------------------------------------------------------
# TopMetal2 shapes
# ----------------------------------------------------------------------------
def read_def(path):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    tech_lef = os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_tech.lef")
    if not os.path.isfile(tech_lef):
        fail(f"{tech_lef} is missing")
    lefs = [tech_lef, os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")]
    lefs += sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/RM_IHPSG13_*.lef")))

    # Only wires, special wires, vias and pins carry TopMetal2 in this block.
    # The cell and SRAM views have none, so their shapes are not produced.
    options = kdb.LoadLayoutOptions()
    config  = options.lefdef_config
    config.lef_files                   = lefs
    config.read_lef_with_def           = False
    config.produce_cell_outlines       = False
    config.produce_placement_blockages = False
    config.produce_regions             = False
    config.produce_labels              = False
    config.produce_lef_labels          = False
    config.produce_obstructions        = False
    config.produce_blockages           = False
    config.produce_fills               = True
    config.produce_routing             = True
    config.produce_special_routing     = True
    config.produce_via_geometry        = True
    config.produce_pins                = True
    config.produce_lef_pins            = False

    layout = kdb.Layout()
    layout.read(path, options)
    layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).name.split(".")[0] == "TopMetal2"]
    return layout, layers


def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    layers = [index for index in layout.layer_indexes()
              if (layout.get_info(index).layer, layout.get_info(index).datatype) == GDS_LAYER]
    return layout, layers


def main():
    args = arguments()
    if not os.path.isfile(args.layout):
        fail(f"{args.layout} is missing")

    if args.layout.lower().endswith((".gds", ".gds2", ".gds.gz")):
        layout, layers = read_gds(args.layout)
    else:
        layout, layers = read_def(args.layout)

    top = layout.top_cell()
    if top is None:
        fail(f"{args.layout} holds no top cell")
    if not layers:
        fail(f"{args.layout} holds no TopMetal2 shapes")

    metal = kdb.Region()
    for index in layers:
        metal.insert(kdb.Region(top.begin_shapes_rec(index)))
    metal.merge()

    dbu    = layout.dbu
    um     = lambda value: int(round(value / dbu))
    # Opening by half the width leaves the parts wider than 5.0 um.
    wide   = metal.sized(-um(WIDE_LINE / 2)).sized(um(WIDE_LINE / 2))

    # Widest line, to 0.05 um, as the largest opening that leaves metal
    narrow, broad = 0, um(100.0)
    while broad - narrow > um(0.05):
        middle = (narrow + broad) // 2
        if metal.sized(-middle // 2).sized(middle // 2).is_empty():
            broad = middle
        else:
            narrow = middle
    widest = broad * dbu

    # ------------------------------------------------------------------------
    # Spacing check
    # ------------------------------------------------------------------------
    # The wide parts must be the second layer: with them first, pairs whose
    # narrow side overlaps a wide polygon are not reported.
    violations = metal.separation_check(wide, um(MIN_SPACE), False, kdb.Region.Projection,
                                        None, um(PARALLEL) + 1, None)

    # Closest pair of parallel lines of any width, for the record
    gaps = metal.space_check(um(REPORT_GAP), False, kdb.Region.Projection,
                             None, um(PARALLEL) + 1, None)
    closest = min((pair.distance() for pair in gaps.each()), default=None)

    rows = []
    for pair in violations.each():
        first, second = pair.first, pair.second
        run = min(first.length(), second.length()) * dbu
        box = pair.bbox()
        rows.append((pair.distance() * dbu, run, box.left * dbu, box.bottom * dbu,
                     box.right * dbu, box.top * dbu))
    rows.sort()

    # ------------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------------
    summary = [
        ("layout",                                  args.layout),
        ("TopMetal2 polygons",                      metal.count()),
        ("widest TopMetal2 line (um)",              f"{widest:.2f}"),
        (f"parts wider than {WIDE_LINE:.1f} um",     wide.count()),
        ("closest gap beside a 50 um run (um)",     f"{closest * dbu:.2f}" if closest is not None
                                                    else f"none under {REPORT_GAP:.0f}"),
        ("TM2.bR violations",                       len(rows)),
    ]
    lines = [f"{label:<40}{value}" for label, value in summary]
    if rows:
        lines.append("")
        lines.append(f"{'space':>8} {'run':>9}   box (um)")
        for space, run, left, bottom, right, top_edge in rows:
            lines.append(f"{space:8.3f} {run:9.2f}   ({left:.2f} {bottom:.2f}) ({right:.2f} {top_edge:.2f})")

    for line in lines[:7 + PRINT_LIMIT]:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")

    if rows:
        print(f"TM2 SPACING FAIL: {len(rows)} violations of TM2.bR")
        return 1
    print("TM2 SPACING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
