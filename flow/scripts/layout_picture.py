# ------------------------------------------------------------------
# layout_picture.py  PNG picture of a placed or routed block
# ------------------------------------------------------------------
# Run as: klayout -zz -r layout_picture.py -rd def=FILE -rd lefs=A,B,... -rd out=FILE.png

import pya

# Read the design with its abstracts
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)

# Draw it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.active_cellview_index = index
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(out, int(width) if "width" in globals() else 800, int(height) if "height" in globals() else 670)
