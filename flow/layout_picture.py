# Routed layout picture of fsp from its GDS, with the platform's layer colours
# Run as: klayout -zz -rd gds=GDS -rd lyp=LYP -rd png=PNG -r flow/layout_picture.py

import os

import pya

for name in ("gds", "lyp", "png"):
    if name not in globals():
        raise SystemExit(f"layout_picture: -rd {name}=... is missing")
if not os.path.isfile(gds):
    raise SystemExit(f"layout_picture: {gds} does not exist")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
size = 800
view.save_image(png, size, int(size * 0.85))
if not os.path.exists(png):
    raise SystemExit(f"layout_picture: {png} was not written")
print("layout_picture: wrote", png)
