# Congestion map: the gcells of a global-route congestion report drawn in red
# over the macros and cells of a DEF, rendered by KLayout without a display
# usage: python3 scripts/congestion_map.py DESIGN.def CONGESTION.rpt OUT.png [MACRO.lef ...]
# With DRC=1 in the environment the report is a detailed router's violation
# report instead, and each marker is drawn and counted as one.
#
# Every entry of the report must parse; an entry without a bounding box, or
# in a congestion report without an overflow, stops the script, so a changed
# report format cannot give an empty map.
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, picture = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

entries = []
text = open(report).read()
blocks = [b for b in text.split("violation type:") if b.strip()]
for block in blocks:
    if os.environ.get("DRC") == "1":
        found = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", block)
        if not found:
            sys.exit("congestion_map: cannot parse entry: " + block.strip()[:200])
        entries.append((1,) + tuple(float(v) for v in found.group(1, 2, 3, 4)))
        continue
    found = re.search(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not found:
        sys.exit("congestion_map: cannot parse entry: " + block.strip()[:200])
    entries.append((int(found.group(1)),) + tuple(float(v) for v in found.group(2, 3, 4, 5)))

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("L", "R", "SL")
] + sys.argv[4:]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Only the outlines of cells and macros stay visible under the overflow.
shown = ("OUTLINE", "PR", "prBoundary", "M0", "M1")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.source
    properties.visible = any(name.startswith(prefix) for prefix in shown)
    view.set_layer_properties(layer, properties)
    layer.next()

overflow_layer = layout.layer(db.LayerInfo(999, 0, "overflow"))
dbu = layout.dbu
for overflow, x0, y0, x1, y1 in entries:
    # a marker is drawn at least 1 um wide, so that small ones show
    grow = max(0.0, 1.0 - (x1 - x0)) / 2, max(0.0, 1.0 - (y1 - y0)) / 2
    top.shapes(overflow_layer).insert(db.Box(int((x0 - grow[0]) / dbu), int((y0 - grow[1]) / dbu),
                                             int((x1 + grow[0]) / dbu), int((y1 + grow[1]) / dbu)))
properties = lay.LayerPropertiesNode()
properties.source = "999/0@1"
properties.fill_color = 0xFF0000
properties.frame_color = 0xFF0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(os.environ.get("SIZE", "1200"))
view.save_image(picture, size, size)
print("wrote %s: %d entries, %s %d" % (picture, len(entries),
      "markers" if os.environ.get("DRC") == "1" else "overflow", sum(e[0] for e in entries)))
