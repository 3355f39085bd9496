import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG WIDTH LEF...
def_path, png_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_files = sys.argv[4:]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
