import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")

# Cell outlines and pins only: the supply grid would cover the placement.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{lef_dir}/asap7_tech_1x_201209.lef",
    f"{lef_dir}/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{lef_dir}/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{lef_dir}/fakeregfile_64x64.lef",
]
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = False
lefdef.produce_special_routing = False
lefdef.produce_routing = "--routing" in sys.argv

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 900, 620)
