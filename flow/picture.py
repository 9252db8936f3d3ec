# Layout picture of a level from its placed or routed DEF or its GDS, for klayout -zz
#   klayout -zz -rd layout=DEF -rd lefs="A.lef B.lef" -rd gds="CELLS.gds" -rd png=OUT.png -r flow/picture.py
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 2
config.produce_cell_outlines = True
config.produce_obstructions = False
config.produce_blockages = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
# Cells by their first metal, and the M6 supply straps
colors = {"M1": 0xa8bce0, "M6": 0xd08030}
# A GDS names its layers by number
numbers = {"19/0": "M1", "60/0": "M6"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = layer.source.split()[0].split("@")[0]
    name = numbers.get(name, name)
    layer.visible = name in colors
    if name in colors:
        layer.fill_color = colors[name]
        layer.frame_color = colors[name]
        layer.dither_pattern = 1
    iterator.next()
view.max_hier()
view.zoom_fit()
width = 600
box = view.active_cellview().cell.bbox()
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(png, width, height)
