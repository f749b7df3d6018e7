# =============================================================================
# picture.py : KLayout picture of a placed DEF
# =============================================================================

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.max_hier()

# The M8 and M9 mesh would hide the top's placement
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source.split("/")[0].split(" ")[0] in ("M8", "M9", "V7", "V8", "Pad"):
        layer.current().visible = False
    layer.next()

box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
width = 1200
view.save_image(png, width, int(width * box.height() / box.width()))
