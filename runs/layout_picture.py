import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (100/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.clear_layers()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"),
                   ("inst-visible", "false"), ("grid-visible", "false"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)

# cell outlines first, then the named layers in the given colours
layout = view.cellview(0).layout()
found = {layout.get_info(index).name: layout.get_info(index) for index in layout.layer_indexes()}
for entry in layers.split(","):
    name, colour = entry.split(":")
    if name not in found:
        continue
    properties = pya.LayerProperties()
    properties.source = f"{found[name].layer}/{found[name].datatype}@1"
    properties.fill_color = int(colour, 16)
    properties.frame_color = int(colour, 16)
    properties.dither_pattern = 0
    if name == "OUTLINE":
        # instances only, not the die itself
        properties.set_lower_hier_level(1, False)
    view.insert_layer(view.end_layers(), properties)

# the die, since cell labels can reach beyond it
with open(def_file) as text:
    header = text.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
box = pya.DBox(*corners)
scale = min(int(width) / box.width(), int(height) / box.height())
view.zoom_box(box)
view.save_image(png_file, int(box.width() * scale), int(box.height() * scale))
