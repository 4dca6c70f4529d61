import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_paths = [os.path.abspath(path) for path in sys.argv[3:]]

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_placement_blockages = False
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)

# Depth 1 draws the routing and the cell frames alone, which suits a routed and filled layout.
depth = os.environ.get("PICTURE_DEPTH")
if depth is None:
    view.max_hier()
else:
    view.min_hier_levels = 0
    view.max_hier_levels = int(depth)

view.zoom_fit()
width = int(os.environ.get("PNG_WIDTH", "600"))
height = int(os.environ.get("PNG_HEIGHT", "600"))
view.save_image(png_path, width, height)
print(f"written {png_path}")
