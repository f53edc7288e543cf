# PNG of a placed or routed DEF with its cells coloured by unit, drawn by
# KLayout without a window: klayout -zz -rd NAME=VALUE
#
# Variables: def_file, lef_files, tech_file (the platform's .lyt), png_file,
# width in pixels, and groups, regular expressions on instance names separated
# by spaces, one colour each in order, or the colour given after "=" as six
# hex digits (^spare_=ffffff). Macros are grey, other logic cells dark
# grey, and fill, decap and tap cells are left out. The supply straps on M5 and
# M6 are drawn as thin outlines.

import re

import pya

colours = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
           0xbcf60c, 0xfabebe, 0x008080, 0xe6beff, 0x9a6324, 0xfffac8, 0x800000, 0xaaffc3]
patterns = []
for index, text in enumerate(globals().get("groups", "").split()):
    expression, _, colour = text.partition("=")
    patterns.append(re.compile(expression))
    if colour:
        colours[index] = int(colour, 16)
skipped = re.compile(r"^(FILLER|DECAP|TAPCELL|VIA_)")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cell sizes from the LEF files, since the DEF reader leaves the cells empty
sizes = {}
for lef in lef_files.split():
    with open(lef) as file:
        macro = None
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3].rstrip(";")))

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
group_layers = [picture.layer(100 + index, 0) for index in range(len(patterns))]
logic_layer = picture.layer(90, 0)
macro_layer = picture.layer(91, 0)
strap_layer = picture.layer(92, 0)
outline_layer = picture.layer(93, 0)

for instance in top.each_inst():
    master = instance.cell
    if skipped.match(master.name):
        continue
    name = str(instance.property(1) or "").replace("\\", "")
    target = logic_layer
    if master.name.startswith("fake"):
        target = macro_layer
    else:
        for pattern, layer in zip(patterns, group_layers):
            if pattern.search(name):
                target = layer
                break
    if master.name in sizes:
        canvas.shapes(target).insert(sizes[master.name].to_itype(layout.dbu).transformed(instance.cplx_trans))

# Supply straps: the wide wires of the DEF's special nets on M5 and M6
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer in (50, 60) and info.datatype == 0:
        for shape in top.shapes(layer_index).each():
            box = shape.bbox()
            if min(box.width(), box.height()) >= round(0.1 / layout.dbu):
                canvas.shapes(strap_layer).insert(box)
canvas.shapes(outline_layer).insert(top.bbox())

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.cellview(view.create_layout(True))
cellview.layout().assign(picture)
cellview.cell = cellview.layout().top_cell()


def add_layer(layer, colour, solid, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if solid else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


add_layer(logic_layer, 0x505050, True)
for index, layer in enumerate(group_layers):
    add_layer(layer, colours[index % len(colours)], True)
add_layer(macro_layer, 0xa0a0a0, True)
add_layer(strap_layer, 0x303070, False)
add_layer(outline_layer, 0xffffff, False, 2)
view.max_hier()
view.zoom_fit()

box = cellview.cell.dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), height)
print(f"wrote {png_file}: {width} x {height}")
