#!/usr/bin/env python3
"""Cell count and area by unit, from the flat instance names of a netlist."""
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
LANE = re.compile(r"^u_mac\.(?:u_lane\[(\d+)\]|gen_lane\[(\d+)\]\.u_lane|\w*lane\w*\[(\d+)\]\S*?)\.")
LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_AREA = re.compile(r"^\s*area\s*:\s*([\d.eE+-]+)")
SKIPPED = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antennanp")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as file:
            for line in file:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIB_AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(name):
    if name.startswith("u_mac."):
        match = LANE.match(name)
        if match:
            lane = next(group for group in match.groups() if group is not None)
            return f"u_mac.lane{lane}"
        return "u_mac (shared)"
    if name.startswith("u_seg.u_core."):
        return "u_seg.u_core"
    if "." in name:
        return name.split(".", 1)[0]
    return "top level and flow"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    count = defaultdict(int)
    area = defaultdict(float)
    flops = defaultdict(int)
    with open(args.netlist) as file:
        for line in file:
            match = CELL.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            if master.startswith(SKIPPED) or master.startswith("RM_IHPSG13"):
                continue
            unit = unit_of(name.lstrip("\\"))
            count[unit] += 1
            area[unit] += areas.get(master, 0.0)
            if "dfrbp" in master:
                flops[unit] += 1

    out = sys.stdout
    if args.title:
        out.write(f"{args.title}\n\n")
    out.write(f"{'unit':<22}{'cells':>8}{'flip-flops':>12}{'area_um2':>12}\n")
    for unit in sorted(count):
        out.write(f"{unit:<22}{count[unit]:>8}{flops[unit]:>12}{area[unit]:>12.0f}\n")
    out.write(f"{'total':<22}{sum(count.values()):>8}{sum(flops.values()):>12}{sum(area.values()):>12.0f}\n")
    if not count:
        sys.exit("unit_cells: no cells found")


if __name__ == "__main__":
    main()
