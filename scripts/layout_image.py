# Layout picture

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "RM_IHPSG13_1P_*64_c2_bm_bist.lef")))

# Draw the placed design
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(out_file, int(width), int(width) * 2 // 3)
print(f"layout_image: wrote {out_file}")
