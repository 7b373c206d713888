# ============================================================================
# layout_png.py : picture of a finished layout
# ============================================================================
# klayout -zz -r layout_png.py -rd gds=FILE -rd lyp=FILE -rd png=FILE
import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Drawn metals and the cell boundary only (kit layer numbers: Metal1 to
# Metal5, TopMetal1, PR_bndry); fill and the cells' own layers hide the wiring.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 1950)
