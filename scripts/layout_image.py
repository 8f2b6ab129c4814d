# ------------------------------------------------------------------
#  layout_image.py : small PNG of a placed level
# ------------------------------------------------------------------
# klayout -zz -r scripts/layout_image.py -rd boxes=TXT -rd out=PNG
# Each line of TXT is "kind x0 y0 x1 y1" in um, written by the flow.

import pya

styles = {
    # kind      fill      frame     dither
    "die":    (0xffffff, 0x000000, 0),
    "cell":   (0xb0b0b0, 0x808080, 0),
    "flop":   (0x5080c0, 0x3060a0, 0),
    "macro":  (0xe0c060, 0x806020, 2),
    "block":  (0xe8e0c8, 0x806020, 2),
    "power":  (0xd06040, 0xd06040, 0),
    "pin":    (0x20a020, 0x20a020, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
indexes = {}
for number, kind in enumerate(styles):
    indexes[kind] = layout.layer(number + 1, 0, kind)

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or fields[0] not in indexes:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:])
        top.shapes(indexes[fields[0]]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (fill, frame, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % (list(styles).index(kind) + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
