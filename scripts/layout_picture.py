# Layout picture of a placed or routed DEF, rendered by KLayout without a display
# usage: python3 scripts/layout_picture.py DESIGN.def OUT.png [MACRO.lef ...]
# HIDE lists the layers left out; BOX="x1 y1 x2 y2" (um) draws that window
# instead of the whole design; SIZE sets the picture's side in pixels.
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file = sys.argv[1]
picture = sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")
] + sys.argv[3:]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# upper metals hide the cells under the supply straps
hidden = os.environ.get("HIDE", "M6 M7 M8 M9 V6 V7 V8 Pad").split()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.source
    if any(name.startswith(prefix) for prefix in hidden):
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
if os.environ.get("BOX"):
    x1, y1, x2, y2 = (float(value) for value in os.environ["BOX"].split())
    view.zoom_box(db.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
size = int(os.environ.get("SIZE", "1600"))
view.save_image(picture, size, size)
print("wrote", picture)
