import re
import pya

sizes = {}
for path in lefs.split():
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# units by instance name, in the order of their colours
units = ["u_decode", "u_state_file", "multiply[0]", "multiply[1]", "multiply[2]", "multiply[3]",
         "u_accumulator", "u_round_saturate", "u_pwl", "u_compare", "u_import", "u_config", "clkbuf_", "delaybuf_"]
colours = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x98df8a, 0xd62728, 0xff9896,
           0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf, 0x000000, 0x000000]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rnm_lane")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
other, outline = layers[-2], layers[-1]

text = open(def_file).read()
units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
left, bottom, right, top_edge = [float(value) / units_per_um for value in corners]
edge = [pya.DPoint(left, bottom), pya.DPoint(right, bottom), pya.DPoint(right, top_edge), pya.DPoint(left, top_edge)]
top.shapes(outline).insert(pya.DPath(edge + edge[:1], 0.3))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)"
for name, master, x, y, orient in re.findall(placed, components):
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell_left, cell_bottom = float(x) / units_per_um, float(y) / units_per_um
    layer = other
    for index, unit in enumerate(units):
        if unit in name.replace("\\", ""):
            layer = layers[index]
            break
    top.shapes(layer).insert(pya.DBox(cell_left, cell_bottom, cell_left + width, cell_bottom + height))

# legend
names = ["decode", "state file", "multiplier 0", "multiplier 1", "multiplier 2", "multiplier 3", "accumulator",
         "round and saturate", "PWL", "compare", "import", "configuration", "clock buffers", None]
labels = layout.layer(len(units) + 3, 0)
row = 0
for index, name in enumerate(names + ["other cells"]):
    if name is None:
        continue
    layer = other if index == len(names) else layers[index]
    x, y = right + 4.0, top_edge - 5.0 * (row + 1)
    top.shapes(layer).insert(pya.DBox(x, y, x + 3.5, y + 3.5))
    top.shapes(labels).insert(pya.DText(name, x + 5.0, y + 0.5))
    row += 1
top.shapes(labels).insert(pya.DText("%.2f x %.2f um" % (right - left, top_edge - bottom),
                                    right + 4.0, top_edge - 5.0 * (row + 1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
for number, layer in enumerate(layers):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    colour = colours[number] if number < len(units) else (0xcccccc if layer == other else 0x000000)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if layer != outline else 1
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"{len(units) + 3}/0@1"
node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "2.5")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(left - 1.0, bottom - 1.0, right + 42.0, top_edge + 1.0))
view.save_image(png_file, int(width_px), int(int(width_px) * 2 / 3))
