import argparse
import csv
import math
import os
import re

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a static IR drop map from a voltage file of analyze_power_grid.")
parser.add_argument("voltages", help="NET.voltage.csv")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V (default 0.7)")
parser.add_argument("--rail", help="net name for the title (default from the file name)")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="die size in um (default from flow/settings.tcl)")
arguments = parser.parse_args()

rail = arguments.rail or os.path.basename(arguments.voltages).split(".")[0]
if arguments.die:
    die_width, die_height = arguments.die
else:
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "settings.tcl")) as stream:
        settings = stream.read()
    die_width, die_height = (float(re.search(rf"^set die_{side}\s+([\d.]+)", settings, re.M).group(1))
                             for side in ("width", "height"))

# VOLTAGES
names, points = [], []
with open(arguments.voltages) as stream:
    for row in csv.DictReader(stream):
        try:
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
        except (TypeError, ValueError):
            continue
        names.append(row.get("Instance") or "")
if not points:
    raise SystemExit(f"{arguments.voltages}: no voltages")
x, y, volts = np.array(points).T

# A ground rail sits near 0 V, so its drop is the rise above it.
if np.median(volts) > arguments.supply / 2:
    drop = (arguments.supply - volts) * 1e3
else:
    drop = volts * 1e3
if drop.min() < -0.5:
    raise SystemExit(f"{arguments.voltages}: voltages beyond the {arguments.supply:g} V supply; give --supply")
worst = int(np.argmax(drop))
print(f"{rail}: {len(drop)} points, worst {drop[worst]:.2f} mV at ({x[worst]:g}, {y[worst]:g})"
      f" {names[worst].replace(chr(92), '')}, mean {drop.mean():.2f} mV")

# MAP
# Each pixel shows the worst point inside it. Pixels without a point, over
# macros and gaps, take the worst neighbour up to fill_radius away and are
# left grey beyond that.
map_height = 360
pixel = die_height / map_height
map_width = math.ceil(die_width / pixel)
fill_radius = 3
columns = np.clip((x / pixel).astype(int), 0, map_width - 1)
rows = np.clip((y / pixel).astype(int), 0, map_height - 1)
values = np.full((map_height, map_width), -1.0)
np.maximum.at(values, (rows, columns), drop)
for _ in range(fill_radius):
    padded = np.pad(values, 1, constant_values=-1.0)
    around = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    values = np.where(values < 0, around, values)

# SCALE
# Ticks fall on 1, 2 or 5 times a power of ten, and the top of the scale is
# the first tick at or above the worst drop.
top_drop = max(drop[worst], 1e-3)
step = 10 ** math.floor(math.log10(top_drop / 4))
step *= next(factor for factor in (1, 2, 5, 10) if top_drop / (step * factor) <= 6)
scale_top = step * math.ceil(top_drop / step - 1e-9)
ticks = [step * count for count in range(round(scale_top / step) + 1)]
decimals = max(0, -math.floor(math.log10(step)))

stops = np.array([(0x31, 0x36, 0x95), (0x45, 0x75, 0xb4), (0x74, 0xad, 0xd1), (0xab, 0xd9, 0xe9),
                  (0xfe, 0xe0, 0x90), (0xfd, 0xae, 0x61), (0xf4, 0x6d, 0x43), (0xd7, 0x30, 0x27),
                  (0xa5, 0x00, 0x26)]) / 255.0
no_data = np.array([0.88, 0.88, 0.88])


def colourize(levels):
    position = np.clip(levels, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part


shades = colourize(values / scale_top)
shades[values < 0] = no_data

# PICTURE
# The layout is in um, with the die at the origin and one map pixel per
# pixel of the picture.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
outline_layer = layout.layer(1, 0)
marker_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
blank_layer = layout.layer(4, 0)
halo_layer = layout.layer(5, 0)
margin = 8 * pixel
title_height = 30 * pixel
bar_x = die_width + 14 * pixel
bar_width = 12 * pixel
bar_height = 0.8 * die_height
bar_y = (die_height - bar_height) / 2
text_size = 9 * pixel

top.shapes(outline_layer).insert(db.DBox(0, 0, die_width, die_height))
top.shapes(outline_layer).insert(db.DBox(bar_x, bar_y, bar_x + bar_width, bar_y + bar_height))
ring = 5 * pixel
circle = db.DPolygon.ellipse(db.DBox(x[worst] - ring, y[worst] - ring, x[worst] + ring, y[worst] + ring), 32)
top.shapes(marker_layer).insert(circle)
top.shapes(halo_layer).insert(circle)


# Every caption has its anchor drawn as a dot, so the anchor goes before a
# leading space and a blank square covers it.
def label(text, at_x, at_y, size):
    shape = db.DText(" " + text, db.DTrans(db.DVector(at_x, at_y)))
    shape.size = size
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(shape)
    top.shapes(blank_layer).insert(db.DBox(at_x - pixel, at_y - pixel, at_x + pixel, at_y + pixel))


for tick in ticks:
    tick_y = bar_y + bar_height * tick / scale_top
    top.shapes(outline_layer).insert(db.DBox(bar_x + bar_width, tick_y, bar_x + bar_width + 3 * pixel, tick_y))
    label(f"{tick:.{decimals}f}", bar_x + bar_width + 4 * pixel, tick_y, text_size)
label("mV", bar_x - 4 * pixel, bar_y + bar_height + 16 * pixel, text_size)
label(f"{rail} static IR drop, worst {drop[worst]:.{decimals + 1}f} mV", -4 * pixel, die_height + 22 * pixel, 11 * pixel)
label(f"worst point circled, at ({x[worst]:.1f}, {y[worst]:.1f}) um", -4 * pixel, die_height + 8 * pixel, text_size)

picture_width = round((bar_x + bar_width + 40 * pixel + 2 * margin) / pixel)
picture_height = round((die_height + title_height + 2 * margin) / pixel)
view_box = db.DBox(-margin, -margin, -margin + picture_width * pixel, -margin + picture_height * pixel)

view = lay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "cell-box-visible": "false",
                   "text-visible": "true", "text-font": "3", "apply-text-trans": "true"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, colour, width, pattern=1):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(text_layer, 0x202020, 2, pattern=0)
show(blank_layer, 0xffffff, 0, pattern=0)
show(outline_layer, 0x404040, 1)
show(marker_layer, 0x000000, 4)
show(halo_layer, 0xffffff, 1)

red, green, blue = (shades[..., channel].ravel().tolist() for channel in range(3))
view.insert_image(lay.Image(map_width, map_height, db.DCplxTrans(pixel, 0, False, db.DVector(0, 0)), red, green, blue))
bar_columns = round(bar_width / pixel)
bar_rows = round(bar_height / pixel)
bar_shades = colourize(np.linspace(0, 1, bar_rows)[:, None].repeat(bar_columns, axis=1))
view.insert_image(lay.Image(bar_columns, bar_rows, db.DCplxTrans(pixel, 0, False, db.DVector(bar_x, bar_y)),
                            *(bar_shades[..., channel].ravel().tolist() for channel in range(3))))

view.save_image_with_options(arguments.picture, picture_width, picture_height, 0, 3, 0, view_box, False)
