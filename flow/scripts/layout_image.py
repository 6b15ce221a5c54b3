"""Render a placed DEF to PNG. Run as: klayout -zz -r layout_image.py -rd def=... -rd png=... -rd platform=..."""
import os

import pya

platform = globals()["platform"]
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram7_256x32.lef", "fakeram7_128x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(globals()["png"], 1200, 1200)
if not os.path.exists(globals()["png"]):
    raise SystemExit("no image written")
