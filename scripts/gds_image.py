# ==================================================================
#  gds_image.py : picture of a level's final GDS
# ==================================================================

# klayout -zz -r scripts/gds_image.py -rd gds=FILE -rd lyp=FILE
#   -rd out=FILE.png -rd width=PIXELS -rd height=PIXELS -rd layers="M2 M3"
#   [-rd outline="CELL:LABEL CELL:LABEL"] [-rd lef="FILE FILE"]
#
# outline names cells whose every placement, at any depth, is drawn as a
# labelled, hatched frame above the metal: the banks and SRAM macros,
# which the routing hides at this size. The metal is then drawn dimmed.
# A cell that is empty in the GDS (a macro's stub) takes its size from the
# SIZE of its MACRO in the LEF files named by lef.

import sys

import pya


# KLayout returns 0 for sys.exit with a message, so the code is explicit.
def fail(message):
    print(f"[ERROR] gds_image: {message}")
    sys.exit(1)


gds = globals().get("gds")
lyp = globals().get("lyp")
out = globals().get("out")
if not gds or not lyp or not out:
    fail("gds, lyp and out are required")
width = int(globals().get("width", "800"))
height = int(globals().get("height", "700"))
layers = globals().get("layers", "M2 M3 M4 M5 M6").split()
outline_items = globals().get("outline", "").split()
outline = [item.split(":")[0] for item in outline_items]
labels = {item.split(":")[0]: item.split(":")[-1] for item in outline_items}

# MACRO name -> (width, height) in um, from the LEF files
lef_sizes = {}
for path in globals().get("lef", "").split():
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY" and macro:
                lef_sizes[macro] = (float(words[1]), float(words[3]))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Drawn metal only, one strong colour each: the cells' base layers hide
# the routing at this size, and the kit's colours are too pale for it.
palette = [0x3070ff, 0xff4040, 0x30d030, 0xffd020, 0xff40ff, 0x40e0e0, 0xff9020, 0xc0c0c0]
if outline:
    palette = [0x203a70, 0x602020, 0x206020, 0x605010, 0x602060, 0x205050, 0x604010, 0x505050]
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = node.name.split()[-2:] in [[name, "drawing"] for name in layers]
    node.visible = visible
    if visible:
        colour = palette[layers.index(node.name.split()[-2]) % len(palette)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        shown += 1
    iterator.next()
if shown == 0:
    fail(f"no layer of {gds} is shown with {lyp}")

# Frames of the named cells, in the top cell's coordinates, on layers of
# their own that the GDS does not use.
frame_colours = [0xffffff, 0xffa000, 0x00ffff, 0xff60ff]
framed = 0
if outline:
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    found = {name: [] for name in outline}

    # Placements of the named cells below a cell, in its coordinates.
    # Cells with no named cell below them are passed over.
    holds = {}

    def holds_named(cell):
        if cell.cell_index() not in holds:
            holds[cell.cell_index()] = any(
                layout.cell(child).name in found or holds_named(layout.cell(child))
                for child in cell.each_child_cell())
        return holds[cell.cell_index()]

    def collect(cell, trans):
        for inst in cell.each_inst():
            child = inst.cell
            if child.name in found:
                found[child.name].append(trans * inst.cplx_trans)
            if holds_named(child):
                collect(child, trans * inst.cplx_trans)

    collect(top, pya.ICplxTrans())
    for index, name in enumerate(outline):
        layer = layout.layer(pya.LayerInfo(1000 + index, 0, f"outline {name}"))
        cell = layout.cell(layout.cell_by_name(name)) if layout.has_cell(name) else None
        shape = cell.bbox()
        if shape.empty():
            if name not in lef_sizes:
                fail(f"{name} is empty in {gds} and has no SIZE in the LEF files given")
            width_um, height_um = lef_sizes[name]
            shape = pya.Box(0, 0, round(width_um / layout.dbu), round(height_um / layout.dbu))
        for trans in found[name]:
            box = shape.transformed(trans)
            top.shapes(layer).insert(box)
            label = f"{labels[name]} (mirrored)" if trans.is_mirror() else labels[name]
            inset = max(box.width(), box.height()) // 20
            top.shapes(layer).insert(pya.Text(label, pya.Trans(box.left + inset, box.top - inset)))
        properties = pya.LayerPropertiesNode()
        properties.source = f"{1000 + index}/0"
        properties.frame_color = frame_colours[index % len(frame_colours)]
        properties.fill_color = frame_colours[index % len(frame_colours)]
        properties.dither_pattern = 5
        properties.width = 3
        view.insert_layer(view.begin_layers(), properties)
        framed += len(found[name])
    missing = [name for name, placements in found.items() if not placements]
    if missing:
        fail(f"no placement of {' '.join(missing)} in {gds}")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "2")
    view.set_config("cell-box-visible", "false")

view.update_content()
view.save_image(out, width, height)
print(f"[INFO] gds_image: {out}, {shown} layers shown, {framed} frames drawn")
