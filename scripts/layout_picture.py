# ----------------------------------------------------------------------------
# layout_picture.py
# PNG of a placed or routed DEF for the README
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE

import glob
import os

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(globals()["png"], 900, 540)
