# Layout picture, second half: draw the boxes and save a PNG

import pya

colours = {
    "die": 0x404040, "fence": 0xffffff, "bank": 0x7f7f7f, "pin": 0xffff00, "other": 0x5a6e8c, "spare": 0xff00ff,
    "u_core_a": 0xe6550d, "u_core_b": 0x31a354, "u_core_c": 0x3182bd, "u_imem": 0xfdae6b, "u_dmem": 0x9ecae1,
    "u_host": 0xd62728, "u_west": 0x9467bd, "u_east": 0x17becf, "u_resync": 0xbcbd22,
}
order = ["die", "bank", "other", "u_imem", "u_dmem", "u_resync", "u_host", "u_west", "u_east",
         "u_core_a", "u_core_b", "u_core_c", "spare", "fence", "pin"]

# Read the boxes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("kozhikode_dsp")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(boxes) as text:
    for line in text:
        kind, *numbers = line.split()
        box = pya.DBox(*map(float, numbers))
        top.shapes(layers[kind]).insert(box)

# Draw them, fences and the die as outlines
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind in order:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{order.index(kind) + 1}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind in ("die", "fence") else 0
    properties.width = 2 if kind in ("fence", "pin") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(int(width) * 0.66))
print(f"Wrote {out}")
