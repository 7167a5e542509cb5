# Layout picture of the placed top
# Run as: klayout -zz -r flow/top_picture.py -rd layout=DEF -rd lefs="LEF ..." -rd bumps=FILE -rd png=PNG

import pya

# Read the DEF with the kit's and the macros' LEFs
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
print("Reading " + layout)
source = pya.Layout()
source.read(layout, options)
top = source.top_cell()

# Take each master's size from its LEF, because the abstracts read without geometry
sizes = {}
for name in lefs.split():
    with open(name) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))

# Draw each class of object on a layer of its own
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("tmu_top")
styles = [
    ("die", 0x000000, 1, 2),
    ("tile", 0xb0c4de, 0, 2),
    ("sram", 0xf4a460, 0, 2),
    ("cell", 0x303030, 0, 0),
    ("m9", 0x4169e1, 9, 0),
    ("vdd_bump", 0xc00000, 1, 2),
    ("vss_bump", 0x008000, 1, 2),
    ("port", 0x800080, 0, 0),
]
layers = {}
for number, (name, colour, pattern, width) in enumerate(styles):
    layers[name] = picture.layer(number, 0, name)

cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    master = instance.cell.name
    if master == "tmu_tile":
        kind = "tile"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif master.startswith("TAPCELL") or master not in sizes:
        continue
    else:
        kind = "cell"
    outline = sizes[master].to_itype(source.dbu).transformed(instance.trans)
    cell.shapes(layers[kind]).insert(outline)

# Copy the M9 mesh and the ports
for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "M9":
        for shape in top.shapes(index).each():
            if shape.bbox().height() > 10 / source.dbu:
                cell.shapes(layers["m9"]).insert(shape.bbox())
    elif info.name.endswith(".PIN"):
        for shape in top.shapes(index).each():
            cell.shapes(layers["port"]).insert(shape.bbox().enlarged(600, 600))

# Mark the bumps
with open(bumps) as table:
    for line in table:
        net, x, y = line.split()
        centre = pya.DPoint(float(x), float(y))
        box = pya.DBox(centre.x - 8, centre.y - 8, centre.x + 8, centre.y + 8)
        cell.shapes(layers[net.lower() + "_bump"]).insert(box.to_itype(picture.dbu))

# Render the picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
view.max_hier()
for name, colour, pattern, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % [style[0] for style in styles].index(name)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png, 2400, 1440)
print("Wrote " + png)
