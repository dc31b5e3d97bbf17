import glob
import os

import pya

platform = os.path.join(flow_home, "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x128.lef", "fakeram7_64x28.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Keep the picture readable: cell outlines, macros, M7 blockages and the upper straps only.
shown = ("M7", "M8", "M9", "OUTLINE", "PLACEMENT", "BLOCKAGE")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = any(key in node.source.upper() or key in node.name.upper() for key in shown) or node.source.startswith("*")
    layers.next()

size = (int(globals().get("width", 1600)), int(globals().get("height", 1100)))
view.save_image(png_file, *size)
