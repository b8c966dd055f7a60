import os
import sys

import klayout.db as db
import klayout.lay as lay

# USAGE
# layout_picture.py OUT.png DEF LEF... : a small picture of a placed or routed block
if len(sys.argv) < 4:
    sys.exit("usage: layout_picture.py OUT.png DEF LEF...")
picture, def_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.path.abspath(def_file), options, True)
view.max_hier()

# LAYERS
# Cell outlines and the upper metals show the floorplan; the lower metals would hide it.
# PICTURE_LAYERS (for example M4,M5,M6,M7) leaves out a top's dense M8 and M9 meshes.
shown = set(os.environ.get("PICTURE_LAYERS", "M4,M5,M6,M7,M8,M9").split(","))
for layer in view.each_layer():
    name = layer.source.split("@")[0].split("/")[0].split(" ")[0]
    if layer.source.startswith("OUTLINE") or "PLACEMENT" in layer.source.upper():
        continue
    layer.visible = any(layer.source.startswith(metal) for metal in shown)

view.zoom_fit()
view.save_image(picture, 800, 800)
if not os.path.exists(picture):
    sys.exit(f"no picture written to {picture}")
