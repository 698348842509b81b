# Picture of the placed design, drawn by KLayout from the DEF and the kit's LEF
import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    *[f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in os.environ["LAYOUT_VT"].split()],
    f"{platform}/lef/{os.environ['BANK_MACRO']}.lef",
]
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)

# the upper grid would hide the cells, so only the layers up to M4 are drawn
hidden = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9", "Pad")
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    if props.source.split(".")[0].split()[0] in hidden:
        props.visible = False
        view.set_layer_properties(layer, props)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1800, 1200)
