# DEF to GDS with the standard cells' layouts: klayout -b -r flow/gds.py -rd source=X.def -rd target=X.gds
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))

# The SRAMs have an abstract only, so they keep their LEF geometry.
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(source, options)
layout.write(target)
