# Placement picture of the block, cells coloured by unit

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_mac", "#d62728"), ("u_wb", "#ff7f0e"), ("u_tx", "#8c564b"), ("u_inj", "#2ca02c"),
    ("u_weight", "#17becf"), ("u_seg", "#9467bd"), ("u_hist", "#e377c2"), ("u_ontime", "#bcbd22"),
    ("u_rx", "#1f77b4"), ("u_seq", "#7f7f7f"),
]
MACRO_COLOUR = "#404040"
OTHER_COLOUR = "#c7c7c7"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

# Read the cell sizes from the abstracts
platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
sizes = {}
for path in [f"{platform}/lef/sg13g2_stdcell.lef", *glob.glob(f"{sram}/RM_IHPSG13_1P_*.lef")]:
    master = None
    for line in open(path):
        if match := re.match(r"\s*MACRO\s+(\S+)", line):
            master = match[1]
        elif master and (match := re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)):
            sizes[master] = (float(match[1]), float(match[2]))

# Read the die and the placed components
print(f"picture: reading {arguments.def_file}")
text = open(arguments.def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
die = [float(value) / units_per_um for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

# Draw one layer for each unit
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {name: layout.layer(index, 0) for index, (name, _) in enumerate(UNITS)}
layers["macro"] = layout.layer(100, 0)
layers["other"] = layout.layer(101, 0)
layers["die"] = layout.layer(102, 0)
top.shapes(layers["die"]).insert(db.DBox(*die))
counts = dict.fromkeys(layers, 0)
for component in section.split(";"):
    match = pattern.search(component)
    if not match:
        continue
    name, master, x, y, orientation = match.groups()
    if master not in sizes or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units_per_um, float(y) / units_per_um
    if master.startswith("RM_IHPSG13"):
        key = "macro"
    else:
        key = next((unit for unit, _ in UNITS if name.replace("\\", "").startswith(unit + ".")), "other")
    top.shapes(layers[key]).insert(db.DBox(x, y, x + width, y + height))
    counts[key] += 1
print("picture: cells by unit " + ", ".join(f"{key} {count}" for key, count in counts.items() if count))

# Render with one solid colour a unit
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colours = dict(UNITS) | {"macro": MACRO_COLOUR, "other": OTHER_COLOUR, "die": "#000000"}
for key, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0"
    properties.fill_color = int(colours[key][1:], 16)
    properties.frame_color = int(colours[key][1:], 16)
    properties.dither_pattern = 1 if key == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(arguments.png_file, arguments.width, height)
print(f"picture: wrote {arguments.png_file} ({arguments.width} x {height})")
