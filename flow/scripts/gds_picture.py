# ============================================================================
# gds_picture.py   PNG of the final GDS
# ============================================================================

import sys

import klayout.lay as lay

gds_file, layer_file, png_file = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, size, size)
print(f"gds_picture: wrote {png_file}")
