# Picture of the routed layout from its GDS

import argparse
import os

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--layers", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.lyp"))
arguments = parser.parse_args()

# Show the layout with the kit's layer colours
print(f"picture: reading {arguments.gds_file}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(arguments.gds_file, True)
if not os.path.exists(arguments.layers):
    raise SystemExit(f"picture: no layer properties {arguments.layers}")
view.load_layer_props(arguments.layers)
view.max_hier()
box = view.active_cellview().cell.dbbox()
height = int(arguments.width * box.height() / box.width())
view.resize(arguments.width, height)
view.zoom_box(box)
view.save_image(arguments.png_file, arguments.width, height)
print(f"picture: wrote {arguments.png_file} ({arguments.width} x {height})")
