# =============================================================================
# layout_picture.py : small PNG of a DEF or GDS layout
# =============================================================================

# Run as:  klayout -zz -r flow/scripts/layout_picture.py
#          -rd layout=FILE.def|FILE.gds -rd lefs="TECH.lef CELLS.lef ..."
#          -rd picture=OUT.png -rd pixels=600 [-rd layers="40/0 50/0"]

import pya

options = pya.LoadLayoutOptions()
if layout.endswith(".def"):
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lefs.split()
    options.lefdef_config = lefdef

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the named layers, when given
shown = globals().get("layers", "").split()
if shown:
    for node in view.each_layer():
        node.visible = f"{node.source_layer}/{node.source_datatype}" in shown

view.zoom_fit()

size = int(pixels)
box = view.box()
height = max(1, int(size * box.height() / box.width()))
view.save_image(picture, size, height)
