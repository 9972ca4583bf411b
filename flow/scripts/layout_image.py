# Picture of a placed or routed DEF, for the README and the run records.
# klayout -zz -rd design=IN.def -rd out=OUT.png -rd lefs="tech.lef cells.lef ..." -r layout_image.py

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (0/0)"
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# One layer for the macros and one for the standard cells, drawn from the instances
macro_layer = layout.layer(100, 0, "MACRO")
cell_layer = layout.layer(101, 0, "CELL")
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("fake"):
        top.shapes(macro_layer).insert(box)
    elif not name.startswith(("VIA", "TAPCELL", "FILLER", "DECAP")):
        top.shapes(cell_layer).insert(box)
top.clear_insts()

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("die", 0, 0, "#000000", 1),
    ("CELL", 101, 0, "#9fb7d0", 0),
    ("MACRO", 100, 0, "#d08c3c", 0),
    ("M7 straps", 24, 0, "#c03030", 5),
]
# With -rd wires=1 the signal routing of M2 to M6 is drawn too, faintly, under the cells.
try:
    wires
except NameError:
    wires = "0"
if wires == "1":
    shades = {"M2": "#e0e0e0", "M3": "#d8e8d8", "M4": "#d0d0e8", "M5": "#e8d8e8", "M6": "#e8e8c8"}
    routed = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        base = info.name.split(".")[0]
        if base in shades and layout.begin_shapes(top, index).at_end() is False:
            routed.append((info.name, info.layer, info.datatype, shades[base], 1))
    styles = [styles[0]] + routed + styles[1:]

for label, number, datatype, color, pattern in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer = number
    props.source_datatype = datatype
    props.name = label
    props.fill_color = int(color[1:], 16)
    props.frame_color = int(color[1:], 16)
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(out, 1600, 1000)
