# ============================================================================
# eco_picture.py
# PNG picture of an ECO's new cells on the die
# ============================================================================
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, prefix = sys.argv[1], sys.argv[2], sys.argv[3]

# Die, sites and cells of the DEF
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", re.M)

# Macro sizes from the platform's LEF
sizes = {}
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
for lef in glob.glob(os.path.join(platform, "fakeram*.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("ECO")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "cell": layout.layer(3, 0),
    "new": layout.layer(4, 0),
}
frame = 2 * units
for edge in (db.Box(die[0], die[1], die[2], die[1] + frame), db.Box(die[0], die[3] - frame, die[2], die[3]),
             db.Box(die[0], die[1], die[0] + frame, die[3]), db.Box(die[2] - frame, die[1], die[2], die[3])):
    top.shapes(layers["die"]).insert(edge)

# Cells are drawn as small squares at their origin, because only the new
# cells' places matter here
new_cells = 0
for name, master, x, y in place.findall(components):
    x, y = int(x), int(y)
    if master.startswith("fakeram"):
        width, height = sizes[master]
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    box = db.Box(x, y, x + int(0.27 * units), y + int(0.27 * units))
    if name.startswith(prefix):
        top.shapes(layers["new"]).insert(box.enlarged(int(0.4 * units)))
        new_cells += 1
    else:
        top.shapes(layers["cell"]).insert(box)
if new_cells == 0:
    sys.exit(f"eco_picture: no cell named {prefix}* in {def_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for key, colour in (("die", 0x000000), ("macro", 0x9090c0),
                    ("cell", 0xc8c8c8), ("new", 0xd01010)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1400, 900)
print(f"eco_picture: {new_cells} new cells drawn into {png_file}")
