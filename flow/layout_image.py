import os

import pya

if "def_file" not in globals() or "png_file" not in globals():
    raise RuntimeError('usage: klayout -zz -rd def_file=DEF -rd png_file=PNG [-rd lefs="A.lef ..."] -r flow/layout_image.py')

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    platform + "/sg13g2_tech.lef",
    platform + "/sg13g2_stdcell.lef",
    sram + "/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
] + [os.path.abspath(lef) for lef in globals().get("lefs", "").split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
layout.top_cell().flatten(True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS SHOWN
# Cell and macro outlines and the grid's straps. Signal layers
# inside the cells would hide the placement.
styles = {
    "OUTLINE": ("#5a78b4", 1),
    "Metal5": ("#d08030", 1),
    "TopMetal1": ("#b03040", 1),
    "TopMetal2": ("#30a050", 1),
}
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    color, pattern = styles[info.name]
    props = pya.LayerPropertiesNode()
    props.source = "%d/%d@1" % (info.layer, info.datatype)
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = layout.top_cell().dbbox()
scale = 640 / max(box.width(), box.height())
width = int(box.width() * scale)
height = int(box.height() * scale)
view.zoom_box(box)
view.save_image(png_file, width, height)
