# ============================================================================
# snapshot.py : picture of a box list from snapshot.tcl
# ============================================================================
# klayout -zz -r snapshot.py -rd boxes=FILE -rd png=FILE
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("snapshot")

# Drawing order and colours: outline, keep-outs, macros, cells, pins,
# drawn clock wires
styles = {
    "die":      ("#000000", 1, False),
    "core":     ("#808080", 1, False),
    "blockage": ("#f0c040", 0, True),
    "macro":    ("#4060c0", 2, True),
    "cell":     ("#20a040", 0, True),
    "pin":      ("#d02020", 0, True),
    "clock":    ("#e07000", 0, True),
}
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}

pin_size = 4.0
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = map(float, numbers)
        if kind == "pin":
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - pin_size, cy - pin_size, cx + pin_size, cy + pin_size
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, (colour, width, filled) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 1200)
