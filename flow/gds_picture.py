# Routed layout picture from the GDS: signal metals M2 to M7 and the M8/M9 straps
# klayout -zz -r flow/gds_picture.py -rd gds=6_final.gds -rd out=PICTURE.png

import pya

metals = [
    (20, "M2", 0x4a90d9), (30, "M3", 0xd94a4a), (40, "M4", 0x3aa35a),
    (50, "M5", 0xd9a21a), (60, "M6", 0x8e5bd9), (70, "M7", 0x1abfbf),
    (80, "M8", 0x7a7a7a), (90, "M9", 0x404040),
]

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, name, colour in metals:
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 2 if number < 80 else 1
    props.transparent = number >= 80
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 512)
