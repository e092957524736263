# Layout picture of a placed or routed level
#
# klayout -zz -r scripts/layout_png.py -rd def=DEF -rd png=PNG -rd lefs="TECH_LEF CELL_LEFS ..."

import pya

# Read the DEF with the technology, cell and macro abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
design = pya.Layout()
design.read(globals()["def"], options)
top = design.top_cell()

# Draw every instance as its outline: standard cells, taps and macros on separate layers
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)
die = picture.layer(pya.LayerInfo(1, 0, "die"))
cells = picture.layer(pya.LayerInfo(2, 0, "cells"))
macros = picture.layer(pya.LayerInfo(3, 0, "macros"))
canvas.shapes(die).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    height = box.height() * design.dbu
    layer = macros if height > 2.0 else cells
    canvas.shapes(layer).insert(box)

# Render at a fixed width
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()
styles = {die: (0xffffff, 0x000000, 1), cells: (0x6f9fd8, 0x2f5f98, 0), macros: (0xe0b060, 0x805000, 0)}
for layer, (fill, frame, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
width = 1600
height = int(width * top.bbox().height() / max(top.bbox().width(), 1)) + 20
view.save_image(png, width, height)
print(f"layout_png: wrote {png}")
