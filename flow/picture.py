import os
import re
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["DEF_IN"]
png_path = os.environ["PNG_OUT"]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
lef_names = ["asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
             "fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_32x46"]

# UNITS
# One legend row each, with the top-level instance names that it colours. The
# parse steps share a row and take a shade each.
legend = [
    ("u_ingress", {"u_ingress": "#1f77b4"}),
    ("u_header_buffer", {"u_header_buffer": "#ff7f0e"}),
    ("u_arbiter", {"u_arbiter": "#7f7f7f"}),
    ("u_context_store", {"u_context_store": "#e377c2"}),
    ("u_realign", {"u_realign": "#17becf"}),
    ("g_step[0..3]", {"g_step[0]": "#00571f", "g_step[1]": "#2ca02c", "g_step[2]": "#74c476", "g_step[3]": "#b5e3a1"}),
    ("u_transition_table", {"u_transition_table": "#9467bd"}),
    ("u_result_assembly", {"u_result_assembly": "#d62728"}),
    ("u_apb_regs", {"u_apb_regs": "#bcbd22"}),
    ("u_mbist", {"u_mbist": "#393b79"}),
    ("u_tap", {"u_tap": "#ffbb78"}),
    ("u_*_reset", {"u_core_reset": "#000000", "u_apb_reset": "#000000"}),
    ("spare cells", {"spare": "#ff00ff"}),
]
extra_colours = ["#8c564b", "#637939", "#7b4173", "#3182bd", "#e6550d"]
unassigned_colour = "#c0c0c0"
macro_shade = 0.55
macro_key = "#a0a0a0"
background = "#ffffff"
outline_colour = "#404040"
text_colour = "#202020"
text_weight = 2

# LIBRARY
masters = {}
for name in lef_names:
    with open(os.path.join(lef_dir, name + ".lef")) as stream:
        text = stream.read()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        body = match.group(2)
        width, height = map(float, re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
        kind = re.search(r"\bCLASS\s+([^;]+);", body).group(1).split()
        outputs = {pin for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
                   if re.search(r"\bDIRECTION\s+OUTPUT\b", pin_body)}
        masters[match.group(1)] = {
            "size": (width, height),
            "block": kind[0] == "BLOCK",
            "physical": kind[-1] in ("WELLTAP", "SPACER", "ENDCAP") or "DECAP" in match.group(1),
            "outputs": outputs,
        }

# LAYOUT
# Statements are read whole, and a net's connections end at its first '+'.
def statements(stream, section):
    for line in stream:
        if line.startswith(section + " "):
            break
    text = []
    for line in stream:
        if line.startswith("END " + section):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(text)
            text = []


instances = {}
nets = []
with open(def_path) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) for value in re.findall(r"-?\d+", line)]
            break
    for statement in statements(stream, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            instances[name] = (master, int(x), int(y), orient)
    for statement in statements(stream, "NETS"):
        head = statement.split(" + ", 1)[0].split(";", 1)[0]
        pins = [(owner, pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if owner in instances]
        if len(pins) > 1:
            nets.append(pins)

# UNIT OF EACH CELL
# The flat netlist keeps unit names on registers and macros only. Every other
# cell takes the unit that most of the cells it drives belong to, level by
# level back from the registers, and what drives no register takes the unit
# of its drivers.
def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("spare_"):
        return "spare"
    return name.split(".", 1)[0] if "." in name else None


names = [name for name, (master, *_) in instances.items() if not masters[master]["physical"]]
index = {name: number for number, name in enumerate(names)}
label = [unit_of(name) for name in names]
drivers = defaultdict(list)
loads = defaultdict(list)
for pins in nets:
    sources = [index[owner] for owner, pin in pins
               if owner in index and pin in masters[instances[owner][0]]["outputs"]]
    sinks = [index[owner] for owner, pin in pins
             if owner in index and pin not in masters[instances[owner][0]]["outputs"]]
    for sink in sinks:
        drivers[sink].extend(sources)
    for source in sources:
        loads[source].extend(sinks)


def spread(links):
    frontier = [number for number, unit in enumerate(label) if unit]
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for other in links[number]:
                if label[other] is None:
                    votes[other][label[number]] += 1
        for other, count in votes.items():
            label[other] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = list(votes)


spread(drivers)
spread(loads)

colours = {unit: shade for _, members in legend for unit, shade in members.items()}
for unit in sorted({unit for unit in label if unit and unit not in colours}):
    colours[unit] = extra_colours[len(legend) % len(extra_colours)]
    legend.append((unit, {unit: colours[unit]}))
counts = Counter(label)
for unit in list(colours) + [None]:
    print(f"{unit or 'unassigned':20s} {counts[unit]:7d}")
# a unit with no cell in this layout, such as spare cells before the ECO, has no row
legend = [(caption, members) for caption, members in legend if any(counts[unit] for unit in members)]
if counts[None]:
    colours[None] = unassigned_colour
    legend.append(("unassigned", {None: unassigned_colour}))

# SHAPES
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("picture")
cell_layers = {unit: layout.layer(number, 0) for number, unit in enumerate(colours)}
macro_layers = {unit: layout.layer(number, 1) for number, unit in enumerate(colours)}
outline_layer = layout.layer(200, 0)
text_layer = layout.layer(201, 0)
macro_key_layer = layout.layer(202, 0)

for number, name in enumerate(names):
    master, x, y, orient = instances[name]
    width, height = (round(size * dbu_per_micron) for size in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layers = macro_layers if masters[master]["block"] else cell_layers
    top.shapes(layers[label[number]]).insert(db.Box(x, y, x + width, y + height))
die_box = db.Box(*die)
top.shapes(outline_layer).insert(die_box)

# LEGEND
# Sizes are given in pixels of the finished picture.
image_height = 400
margin = 8
scale = die_box.height() / (image_height - 2 * margin)
row_pitch = round(19 * scale)
text_size = 9
swatch = round(11 * scale)
legend_x = die_box.right + round(14 * scale)
legend_y = die_box.top - swatch
rows = legend + [("macro, unit shade", {})]
for position, (caption, members) in enumerate(rows):
    y = legend_y - position * row_pitch
    part = swatch // max(1, len(set(members.values())))
    for shade, unit in enumerate({value: unit for unit, value in members.items()}.values()):
        top.shapes(cell_layers[unit]).insert(db.Box(legend_x + shade * part, y, legend_x + (shade + 1) * part, y + swatch))
    if not members:
        top.shapes(macro_key_layer).insert(db.Box(legend_x, y, legend_x + swatch, y + swatch))
    text = db.Text(" " + caption, db.Trans(db.Vector(legend_x + swatch - round(2 * scale), y + swatch // 2)))
    text.size = round(text_size * scale)
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# A caption is about three quarters of its text size wide per character.
legend_width = 14 + 16 + round(0.75 * text_size * max(len(caption) for caption, _ in rows))
image_width = round(die_box.width() / scale) + legend_width + 2 * margin
view_box = db.DBox(die_box.left - margin * scale, die_box.bottom - margin * scale,
                   die_box.left + (image_width - margin) * scale, die_box.top + margin * scale) * layout.dbu

# VIEW
def colour(text, shade=1.0):
    value = int(text[1:], 16)
    red, green, blue = (round(((value >> bits) & 255) * shade) for bits in (16, 8, 0))
    return (red << 16) | (green << 8) | blue


view = lay.LayoutView()
for key, value in {"background-color": background, "grid-visible": "false", "cell-box-visible": "false",
                   "text-visible": "true", "text-font": "3", "apply-text-trans": "true"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern=0, width=0):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# The anchor dot of each caption is drawn, so the captions go below the
# swatches that hide it.
show(text_layer, colour(text_colour), colour(text_colour), width=text_weight)
for unit, layer in cell_layers.items():
    show(layer, colour(colours[unit]), colour(colours[unit]))
for unit, layer in macro_layers.items():
    show(layer, colour(colours[unit], macro_shade), colour(outline_colour), width=1)
show(macro_key_layer, colour(macro_key, macro_shade), colour(outline_colour), width=1)
show(outline_layer, colour(background), colour(outline_colour), pattern=1, width=1)

view.save_image_with_options(png_path, image_width, image_height, 0, 3, 0, view_box, False)
