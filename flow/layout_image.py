"""Draws a placed or routed DEF of vrx as a small PNG: outline, cells, macros, pins and the M8/M9 mesh."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, name) for name in lefs]
lefdef.produce_labels = False
lefdef.produce_pin_names = False
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
layout = view.cellview(0).layout()

# Layers drawn, bottom to top: name, fill colour, frame colour, dither pattern
drawn = [
    ("OUTLINE", 0x202020, 0x808080, 1),
    ("M1.OBS", 0x4060c0, 0x4060c0, 1),
    ("M4.OBS", 0xc0a040, 0xe0c060, 0),
    ("M8", 0x40a040, 0x40a040, 1),
    ("M9", 0xa04040, 0xa04040, 1),
]
view.clear_layers()
for name, fill, frame, pattern in drawn:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or str(info).startswith(name + " "):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 900, int(sys.argv[4]) if len(sys.argv) > 4 else 660)
