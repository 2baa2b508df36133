# Renders a DEF with its LEF views into a PNG, in KLayout batch mode:
#   klayout -zz -r scripts/layout_image.py -rd def_file=IN.def -rd png=OUT.png -rd lefs="A.lef B.lef"
import os

import pya

platform = "/opt/orfs/flow/platforms/ihp-sg13g2"

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1  # draw every cell from its LEF, since no GDS is loaded
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(def_file, options, "")
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1500, 1000)
