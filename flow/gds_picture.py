# Routed layout picture from the GDS, with the platform's layer colours
# klayout -zz -r flow/gds_picture.py -rd gds=6_final.gds -rd layers=asap7.lyp -rd out=PICTURE.png

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 820)
