# ----------------------------------------------------------------------------
# layout_picture.py : PNG of a routed DEF with its LEF views
# ----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_picture.py -rd def=X.def -rd lefs="a.lef b.lef" -rd out=X.png -rd width=1400

import pya

def_path = globals()["def"]
lef_paths = lefs.split()
width = int(globals().get("width", "1400"))

# Layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_fills = False
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Picture
layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
