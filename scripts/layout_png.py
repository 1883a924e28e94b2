# Layout picture of a placed or routed block

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file = sys.argv[1]
png_file = sys.argv[2]
size = int(sys.argv[3]) if len(sys.argv) > 3 else 900

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# read the DEF with the technology, cell and macro abstracts
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
for name in sorted(os.listdir(lef_dir)):
    if name.endswith(".lef") and name != "asap7_tech_1x_201209.lef":
        lefs.append(os.path.join(lef_dir, name))
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

# leave the power grid out, so that cells and macros show
config.produce_special_routing = False

print(f"layout: reading {def_file}")
view = klay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

print(f"layout: writing {png_file}")
view.save_image(png_file, size, int(size * 1.5))
