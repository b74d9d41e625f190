#!/usr/bin/env python3
"""Write a copy of a placed DEF with u_mtx0 flipped to MX and w_valid moved to the east edge."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as file:
        text = file.read()
    flipped, count = re.subn(r"(- u_mtx0\\?\.u_ram \S+ \+ FIXED \( -?\d+ -?\d+ \) )N ;", r"\1FS ;", text)
    if count != 1:
        sys.exit("floorplan_fault: u_mtx0 not found as a fixed R0 macro")
    die_width = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1)
    moved, count = re.subn(r"(- w_valid \+ NET w_valid.*?\+ PLACED \( )-?\d+( -?\d+ \))", rf"\g<1>{die_width}\2", flipped, flags=re.S)
    if count != 1:
        sys.exit("floorplan_fault: pin w_valid not found")
    with open(target, "w") as file:
        file.write(moved)
    print(f"floorplan_fault: wrote {target} with u_mtx0 flipped and w_valid on the east edge")


if __name__ == "__main__":
    main()
