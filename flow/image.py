# ----------------------------------------------------------------
# image.py: layout picture of the placed design
# ----------------------------------------------------------------
import os

import pya

platform = os.environ["PLATFORM_DIR"]
build = os.environ["FLOW_BUILD"]

lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_2048x39", "fakeram7_128x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_special_routing = False

# Cells show by their M1 pins and obstructions, macros by theirs; wires and
# the supply grid would hide the placement
view = pya.LayoutView()
view.load_layout(f"{build}/objects/4_place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in ("M1", "PLACEMENT_BLK", "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN")
    if name == "PLACEMENT_BLK":
        layer.dither_pattern = 1
        layer.frame_color = 0xd02020
view.zoom_fit()
view.save_image(f"{build}/reports/place_layout.png", 1000, 1300)
