"""Picture of a final GDS for its run record, drawn with the kit's layer colours.

usage: GDS=... PICTURE=... $PYTHON_EXE scripts/gds_picture.py
"""
import os

import klayout.lay as lay

layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 1600, 1000)
print("wrote", os.environ["PICTURE"])
