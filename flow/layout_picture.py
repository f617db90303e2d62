# Small picture of the final layout: cell density on the left, signal wiring density on the
# right, the SRAM macros in grey on both. Run by KLayout with -rd platform=DIR -rd def_file=FILE
# -rd png=FILE.
#
# At a size that keeps the file small a standard cell is under a pixel, and the viewer then
# draws the core as one dark block. The densities are therefore counted in bins here and
# drawn as boxes of a new layout. The DEF is read rather than the GDS, in which the SRAM is
# an empty cell.

import os
import re
import sys

import pya

top_name = "rqc"
bin_um = 1.5
levels = 6
wiring_layers = [20, 30, 40, 50, 60, 70]
width = 900
height = 560

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef")]
options.lefdef_config.read_lef_with_def = False

# The reader leaves the cells of the LEF empty, so their sizes are taken from the LEF itself
sizes = {}
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        for name, width_um, height_um in re.findall(r"^MACRO (\S+)$.*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M):
            sizes[name] = (float(width_um), float(height_um))

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"layout_picture: no cell {top_name} in {def_file}")
dbu = layout.dbu
die = top.bbox()
columns = int(die.width() * dbu / bin_um) + 1
rows = int(die.height() * dbu / bin_um) + 1
bin_area = bin_um * bin_um


def bin_add(grid, box, weight_per_area):
    # Spread a box's weight over the bins that it covers
    x0 = (box.left - die.left) * dbu
    x1 = (box.right - die.left) * dbu
    y0 = (box.bottom - die.bottom) * dbu
    y1 = (box.top - die.bottom) * dbu
    for column in range(int(x0 / bin_um), min(int(x1 / bin_um), columns - 1) + 1):
        left = max(x0, column * bin_um)
        right = min(x1, (column + 1) * bin_um)
        if right <= left:
            continue
        for row in range(int(y0 / bin_um), min(int(y1 / bin_um), rows - 1) + 1):
            bottom = max(y0, row * bin_um)
            upper = min(y1, (row + 1) * bin_um)
            if upper > bottom:
                grid[row][column] += (right - left) * (upper - bottom) * weight_per_area


# Cell area in each bin, fill and taps left out, and the macros
cells = [[0.0] * columns for _ in range(rows)]
macros = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    size_x, size_y = sizes[name]
    box = pya.Box(0, 0, round(size_x / dbu), round(size_y / dbu)).transformed(instance.cplx_trans)
    if name.startswith("fakeram"):
        macros.append(box)
    elif not name.startswith(("FILLER", "TAPCELL")):
        bin_add(cells, box, 1.0)

# Wire area of the signal layers in each bin; the supply straps are wider than any signal wire
wires = [[0.0] * columns for _ in range(rows)]
for number in wiring_layers:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if min(box.width(), box.height()) * dbu < 0.08:
            bin_add(wires, box, 1.0)

# The picture as a layout: one layer for each level of each density, the macros and frames
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
scale = bin_um / picture.dbu
gap = int(10 * scale)
panel_width = columns * int(scale)


def add_box(layer, column, row, offset):
    left = offset + column * int(scale)
    bottom = row * int(scale)
    canvas.shapes(layer).insert(pya.Box(left, bottom, left + int(scale), bottom + int(scale)))


cell_layers = [picture.layer(100 + level, 0) for level in range(levels)]
wire_layers = [picture.layer(200 + level, 0) for level in range(levels)]
macro_layer = picture.layer(1, 0)
frame_layer = picture.layer(2, 0)
wire_peak = max(max(row) for row in wires) / bin_area or 1.0
for row in range(rows):
    for column in range(columns):
        fill = min(cells[row][column] / bin_area, 1.0)
        if fill > 0.02:
            add_box(cell_layers[min(int(fill * levels), levels - 1)], column, row, 0)
        use = wires[row][column] / bin_area / wire_peak
        if use > 0.02:
            add_box(wire_layers[min(int(use * levels), levels - 1)], column, row, panel_width + gap)


def outline(box, offset):
    # A frame along the box, in the picture's units
    left = offset + round((box.left - die.left) * dbu * 1000)
    bottom = round((box.bottom - die.bottom) * dbu * 1000)
    right = offset + round((box.right - die.left) * dbu * 1000)
    top_edge = round((box.top - die.bottom) * dbu * 1000)
    corners = [pya.Point(left, bottom), pya.Point(left, top_edge), pya.Point(right, top_edge),
               pya.Point(right, bottom), pya.Point(left, bottom)]
    canvas.shapes(frame_layer).insert(pya.Path(corners, 600))
    return pya.Box(left, bottom, right, top_edge)


# Macros filled on the cell side, framed on the wiring side, where the crossbar runs over them
for box in macros:
    canvas.shapes(macro_layer).insert(outline(box, 0))
    outline(box, panel_width + gap)
for offset in (0, panel_width + gap):
    outline(die, offset)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()


def style(layer_number, colour):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer_number}/0"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)


greens = [0xe5f5e0, 0xc7e9c0, 0xa1d99b, 0x74c476, 0x31a354, 0x006d2c]
heat = [0xfee5d9, 0xfcbba1, 0xfc9272, 0xfb6a4a, 0xde2d26, 0xa50f15]
view.clear_layers()
for level in range(levels):
    style(100 + level, greens[level])
    style(200 + level, heat[level])
style(1, 0xb0b0b0)
style(2, 0x000000)
view.zoom_fit()
if not view.save_image(png, width, height):
    sys.exit(f"layout_picture: could not write {png}")
print(f"layout_picture: wrote {png}, {columns} x {rows} bins of {bin_um} um")
