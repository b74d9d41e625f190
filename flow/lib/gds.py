#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cell and SRAM layouts merged in and Activ filled."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The kit's SRAM layouts hold bit-cell placeholders without shapes.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


# Activ:filler squares of the kit's pattern (3.4 um at a 5 um pitch, within AFil.a,
# AFil.a1 and AFil.b) and their space to the cells' layers. The die edge gets the largest
# space (AFil.i), so shapes of the chip just outside keep theirs too.
ACTIV_FILL = (1, 22)
ACTIV_FILL_SIZE = 3.4
ACTIV_FILL_PITCH = 5.0
ACTIV_FILL_EDGE = 1.5
ACTIV_KEEPOUT = [
    ((1, 0), 0.42, "AFil.c1"),
    ((5, 0), 1.1, "AFil.c"),
    ((6, 0), 1.1, "AFil.c"),
    ((31, 0), 1.0, "AFil.d"),
    ((32, 0), 1.0, "AFil.d"),
    ((26, 0), 1.0, "AFil.e"),
    ((46, 21), 1.5, "AFil.i"),
    ((1, 23), 0.0, "Activ:nofill"),
]
OUTLINE = (189, 4)


def fill_activ(layout, top):
    dbu = layout.dbu
    outline_layer = layout.layer(*OUTLINE)
    die = db.Region(top.shapes(outline_layer))
    if die.is_empty():
        sys.exit("gds: no die outline on 189/4")

    # Keep out of every cell outline
    for inst in top.each_inst():
        child = inst.cell
        if child.name.startswith("VIA_") or child.name == f"{top.name}_DEF_FILL":
            continue
        if db.Region(child.shapes(outline_layer)).is_empty():
            sys.exit(f"gds: cell {child.name} has no outline on 189/4")
    outline_iter = top.begin_shapes_rec(outline_layer)
    outline_iter.min_depth = 1
    outline_iter.max_depth = 1
    free = die.sized(-round(ACTIV_FILL_EDGE / dbu)) - db.Region(outline_iter)

    # Keep each rule's space to the cells' own shapes, which reach past the outline.
    # Only shapes near the free area are read, to leave the SRAM arrays unflattened.
    keepout = db.Region()
    for (number, datatype), space, rule in ACTIV_KEEPOUT:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        reach = free.sized(round(space / dbu) + 1)
        near = db.Region(db.RecursiveShapeIterator(layout, top, index, reach, True))
        keepout += near.sized(round(space / dbu))
        print(f"gds: {rule}: {near.count()} shapes on {number}/{datatype} near the free area")
    allowed = free - keepout

    # Place the squares on one grid, so every two keep the pitch's space
    fill_cell = layout.create_cell(f"{top.name}_ACTIV_FILL")
    size = round(ACTIV_FILL_SIZE / dbu)
    pitch = round(ACTIV_FILL_PITCH / dbu)
    fill_layer = layout.layer(*ACTIV_FILL)
    fill_cell.shapes(fill_layer).insert(db.Box(0, 0, size, size))
    top.fill_region(allowed, fill_cell.cell_index(), db.Box(0, 0, size, size),
                    db.Vector(pitch, 0), db.Vector(0, pitch), db.Point(0, 0), None, db.Vector(0, 0), None)
    filled = db.Region(top.begin_shapes_rec(fill_layer))
    print(f"gds: Activ fill: {filled.count()} squares, {filled.area() * dbu * dbu:.0f} um2 "
          f"in {allowed.area() * dbu * dbu:.0f} um2 free")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="sws_solver")
    args = parser.parse_args()

    platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
    sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
    masters = sorted(set(re.findall(r"\b(RM_IHPSG13_1P_\w+)\b", open(args.def_file).read())))
    lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
    lefs += [f"{sram}/lef/{master}.lef" for master in masters]
    layouts = [f"{platform}/gds/sg13g2_stdcell.gds"] + [f"{sram}/gds/{master}.gds" for master in masters]
    for path in lefs + layouts:
        if not os.path.exists(path):
            sys.exit(f"gds: missing {path}")

    # Read the DEF with the kit's layer map
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = f"{platform}/sg13g2.map"
    config.lef_files = lefs
    config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in the DEF")

    # Replace the LEF abstracts by the cell layouts. The DEF reader puts vias and the
    # metal fill in cells of their own, which are kept.
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name == f"{args.top}_DEF_FILL":
            continue
        cell.clear()
    for path in layouts:
        print(f"gds: merging {path}")
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    fill_activ(result, result.cell(args.top))
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
    result.write(args.out)
    print(f"gds: wrote {args.out} with {errors} empty cells")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
