# Picture of a placed or routed DEF: klayout -b -r flow/layout_image.py -rd source=X.def -rd image=X.png
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(source, options)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Cell outlines as frames, SRAM obstructions filled, channel blockages and the M8/M9 mesh hatched
shown = {
    "OUTLINE": ("#3050b0", 1),
    "M4.OBS": ("#b8b8b8", 0),
    "PLACEMENT_BLK": ("#60c060", 2),
    "M8": ("#e09030", 5),
    "M9": ("#d03030", 5),
}
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    style = shown.get(name)
    properties.visible = style is not None
    if style:
        colour = int(style[0][1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = style[1]
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(image, 1600, 820)
