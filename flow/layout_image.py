import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_lef_pins = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (100/0)"
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.placement_blockage_layer = "BLOCKAGE (101/0)"
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeram_256x128.lef"),
]

# def_file and image come from klayout -rd, and routed=1 draws the signal wires.
routed = globals().get("routed", "0") == "1"
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Only cell outlines, blockages and signal pins are drawn. The supply grid hides
# the placement otherwise.
shown = {"OUTLINE": 0x2060c0, "BLOCKAGE": 0xe08020}
if routed:
    shown = {"M2": 0x3060c0, "M3": 0x30a060, "M4": 0xc08030,
             "M5": 0xa040a0, "M6": 0x40a0a0, "M7": 0xc03030}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source_name
    pin = name.endswith(".PIN") and name != "M9.PIN" and not routed
    properties.visible = name in shown or pin
    if name in shown:
        properties.fill_color = shown[name]
        properties.frame_color = shown[name]
    if pin:
        properties.fill_color = 0xd02020
        properties.frame_color = 0xd02020
    view.set_layer_properties(layers, properties)
    layers.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, 800, 640)
