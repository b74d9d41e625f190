#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cell and SRAM layouts merged in."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The kit's SRAM layouts hold bit-cell placeholders without shapes.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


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
