import pya

# The stack's own wires on M2 to M7 by layer, over the outlines of the legs and of the channel's cells. The M8
# and M9 grid covers the whole die and is left out.
colours = {"leg": 0xe8e8e8, "cell": 0xb0b0b0, 20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd,
           60: 0xff7f0e, 70: 0x8c564b}
names = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}

# SHAPES OF THE TOP CELL
source = pya.Layout()
source.read(gds_file)
stack = source.top_cell()
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell("stack")
layers = {}
for key in colours:
    name = names.get(key, key)
    layers[key] = layout.layer(len(layers) + 1, 0, name)
for instance in stack.each_inst():
    kind = "leg" if instance.cell.name == "rgc" else "cell"
    top.shapes(layers[kind]).insert(instance.bbox())
for number in names:
    index = source.find_layer(number, 0)
    if index is not None:
        top.shapes(layers[number]).insert(stack.shapes(index))

# PICTURE
view = pya.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for key, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    properties.source = f"{info.layer}/{info.datatype}"
    properties.name = info.name
    properties.fill_color = colour
    properties.frame_color = 0x000000 if key == "leg" else colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 600, 1400)
