# ======================================================================
# layout_picture.py
# PNG picture of a placed or routed DEF
# ======================================================================
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] \
    + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*.lef")))
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.produce_special_routing = False
lefdef.produce_labels = False
lefdef.produce_pin_names = False
lefdef.produce_obstructions = False
options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.save_image(png, 1000, 770)
