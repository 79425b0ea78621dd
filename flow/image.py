import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
build = os.environ["BUILD"]
stage = os.environ.get("STAGE", "5_place")
image = os.environ.get("IMAGE", build + "/placed.png")
routed = stage != "5_place"
lefs = [platform + "asap7_tech_1x_201209.lef"]
lefs += [platform + "asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("L", "R", "SL")]
lefs += [platform + name + ".lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeregfile_64x64")]
lefs += [os.path.abspath(block + ".lef") for block in os.environ["BLOCKS"].split()]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.obstructions_suffix = ".OBS"
options.lefdef_config.obstructions_datatype = 3

view = pya.LayoutView()
view.load_layout(build + "/" + stage + ".def", options, True)
view.max_hier()

# cells as outlines and macros as their obstructions; the grid would hide
# them. a routed level shows its upper signal layers too
shown = ["OUTLINE", "M4.OBS", "M4.PIN", "M5.PIN"]
if routed:
    shown += ["M5", "M6", "M7"]
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name
    properties.visible = name in shown
    if name == "OUTLINE":
        properties.frame_color = 0x6080c0
        properties.dither_pattern = 1
    elif name == "M4.OBS":
        properties.fill_color = 0xd08030
        properties.frame_color = 0xf0a040
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))
width = 1600 if routed else 2400
view.save_image(image, width, int(width * (box.height() + 2) / (box.width() + 2)))
