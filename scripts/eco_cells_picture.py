# ----------------------------------------------------------------------------
# eco_cells_picture.py
# PNG of a routed DEF with the ECO's cells marked
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/eco_cells_picture.py -rd def=FILE -rd png=FILE [-rd prefix=NAME,NAME]
#     [-rd window=X1,Y1,X2,Y2 (um)] [-rd grow=UM]

import glob
import os
import re

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
def_file = globals()["def"]
prefixes = tuple(globals().get("prefix", "eco_saturate_,eco_id_,eco_snapshot_,eco_reload_").split(","))

# Added cells from the DEF's component list
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
units = 1000
cells = []
with open(def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
            break
        match = placed.match(line)
        if match and match.group(1).startswith(prefixes):
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
if not cells:
    raise RuntimeError("no cell named %s* in %s" % ("*, ".join(prefixes), def_file))

# Layout
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Markers
# Each cell's outline is grown by 'grow' (1 um by default), so that a
# single OR2 stays visible at the whole die's scale.
scale = layout.dbu * units
marker = layout.layer(pya.LayerInfo(1000, 0, "eco_cells"))
grow = int(round(float(globals().get("grow", "1.0")) / layout.dbu))
for name, master, x, y in cells:
    size = layout.cell(master).bbox()
    origin_x = int(round(x / scale))
    origin_y = int(round(y / scale))
    box = pya.Box(origin_x, origin_y, origin_x + size.width(), origin_y + size.height())
    top.shapes(marker).insert(box.enlarged(grow, grow))

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
    else:
        layer.fill_color = 0xe4e4e4
        layer.frame_color = 0xd4d4d4
        layer.dither_pattern = 1

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
window = globals().get("window")
if window:
    x1, y1, x2, y2 = (float(value) for value in window.split(","))
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
else:
    view.zoom_fit()
view.save_image(globals()["png"], 900, 540)
print("%d cells named %s* marked in %s" % (len(cells), "*, ".join(prefixes), globals()["png"]))
