"""Renders a GDS, or a DEF with the kit's and the bank's LEF views, to a PNG for the run records."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("png")
parser.add_argument("--size", type=int, nargs=2, default=(800, 680))
parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF, after the kit's")
arguments = parser.parse_args()

if not os.path.isfile(arguments.layout):
    sys.exit(f"no layout {arguments.layout}")

# KIT VIEWS FOR A DEF
options = db.LoadLayoutOptions()
if arguments.layout.endswith(".def"):
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(kit, name) for name in ("fakeram7_64x256.lef", "fakeram7_64x28.lef")]
    options.lefdef_config.lef_files = lefs + [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(arguments.layout, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(arguments.png, *arguments.size)
if not os.path.isfile(arguments.png):
    sys.exit(f"no picture written to {arguments.png}")
