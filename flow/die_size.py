#!/usr/bin/env python3
"""Die and core size for a target utilization and aspect ratio."""
import argparse
import math


def snap(value, step):
    return round(value / step) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, required=True, help="standard cell area, um2")
    parser.add_argument("--macro-area", type=float, required=True, help="macro area, um2")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="die width over height")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core edge, um")
    parser.add_argument("--site", type=float, nargs=2, required=True, help="site width and row height, um")
    parser.add_argument("--report", help="file for the derivation")
    args = parser.parse_args()

    core_area = (args.cell_area + args.macro_area) / args.utilization
    # (aspect*h - 2m)(h - 2m) = core_area, solved for the die height h
    m = args.margin
    a = args.aspect
    b = -2 * m * (a + 1)
    c = 4 * m * m - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_width = snap(a * die_height - 2 * m, args.site[0])
    core_height = snap(die_height - 2 * m, args.site[1])
    die_width = core_width + 2 * m
    die_height = core_height + 2 * m
    utilization = (args.cell_area + args.macro_area) / (core_width * core_height)

    lines = [
        f"cell_area_um2 {args.cell_area:.1f}",
        f"macro_area_um2 {args.macro_area:.1f}",
        f"target_utilization {args.utilization:.3f}",
        f"core_um {core_width:.2f} {core_height:.2f}",
        f"die_um {die_width:.2f} {die_height:.2f}",
        f"aspect {die_width / die_height:.4f}",
        f"utilization {utilization:.4f}",
    ]
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    print(f"{die_width:.2f} {die_height:.2f} {m:.2f} {m:.2f} {m + core_width:.2f} {m + core_height:.2f}")


if __name__ == "__main__":
    main()
