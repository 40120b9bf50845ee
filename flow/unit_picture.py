# Draws the placed cells of each unit in a colour of their own; run by klayout -zz -r.
import collections
import os
import re
import sys

import pya

definition = os.environ["UNIT_DEF"]
png = os.environ["UNIT_PNG"]
lefs = os.environ["UNIT_LEFS"].split()
rtl = os.environ["UNIT_RTL"]
width = int(os.environ.get("UNIT_WIDTH", "1600"))


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


for path in [definition, rtl] + lefs:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# UNITS
with open(rtl) as handle:
    units = re.findall(r"^\s*txp_\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", handle.read(), flags=re.M)
if not units:
    fail(f"{rtl}: no unit instances found")
classes = units + ["top level", "clock tree", "unassigned"]
colours = ["#e6194b", "#3cb44b", "#4363d8", "#f58231", "#911eb4", "#42d4f4", "#f032e6", "#9a6324",
           "#808000", "#000075", "#bfef45", "#fabed4", "#469990", "#dcbeff", "#ffd8b1", "#aaffc3"]
palette = dict(zip(units, colours))
palette.update({"top level": "#555555", "clock tree": "#a9a9a9", "unassigned": "#e0e0e0"})

# CELL SIZES
sizes = {}
blocks = set()
for path in lefs:
    with open(path) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)

# DEF
# Components, their nets up to the first routing statement, and the outline
physical = re.compile(r"sg13g2_(fill|decap|antenna|tap)|FILLER|TAP")
components = {}
nets = []
outline = []
units_per_micron = 1000.0
section = None
collecting = False
with open(definition) as handle:
    statement = ""
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+", line)]
            outline = list(zip(numbers[0::2], numbers[1::2]))
        elif words[0] in ("COMPONENTS", "NETS") and section is None:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] == "-":
                statement = line
            else:
                statement += line
            if statement.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, flags=re.S)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name.replace("\\", "")] = (master, float(x), float(y), orientation)
                statement = ""
        elif section == "NETS":
            if words[0] == "-":
                statement = line
                collecting = True
                name = words[1]
            elif collecting:
                statement += line
            if collecting and (words[0] == "+" or line.rstrip().endswith(";")):
                collecting = False
                head = statement.split("+", 1)[0]
                pins = [component.replace("\\", "") for component, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if component != "PIN"]
                nets.append((name, pins))
if not components or not outline:
    fail(f"{definition}: no components or no DIEAREA")

# UNIT OF EACH CELL
# Registers, SRAMs and clock gates carry their unit in their names. Other
# cells take the unit that most of their labelled neighbours on shared
# signal nets have, spread outwards from the named cells round by round.
label = {}
for name, (master, *_rest) in components.items():
    if physical.match(master):
        continue
    first = name.split(".", 1)[0]
    if "." in name and first in units:
        label[name] = first
    elif name.startswith(("clkbuf_", "clkload")):
        label[name] = "clock tree"
    elif name.endswith("_DFF_PP0_") or "$_DFF" in name or name.startswith("scan_lockup"):
        label[name] = "top level"
neighbours = collections.defaultdict(list)
for name, pins in nets:
    if name.startswith("clknet_") or len(pins) > 64:
        continue
    for pin in pins:
        neighbours[pin].extend(other for other in pins if other != pin)
logic = [name for name, entry in components.items() if not physical.match(entry[0])]
frontier = set(label)
while frontier:
    candidates = {other for name in frontier for other in neighbours[name] if other not in label}
    found = {}
    for name in candidates:
        votes = collections.Counter(label[other] for other in neighbours[name]
                                    if other in label and label[other] != "clock tree")
        if votes:
            found[name] = max(sorted(votes), key=votes.get)
    label.update(found)
    frontier = set(found)
counts = collections.Counter(label.get(name, "unassigned") for name in logic)

# DRAWING
layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("txp")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(classes)}
macro_layers = {unit: layout.layer(index + 1, 1) for index, unit in enumerate(classes)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(pya.Polygon([pya.Point(x, y) for x, y in outline]))

for name in logic:
    master, x, y, orientation = components[name]
    if master not in sizes:
        fail(f"{name}: cell {master} is in no LEF given")
    width_um, height_um = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = pya.Box(x, y, x + width_um * units_per_micron, y + height_um * units_per_micron)
    unit = label.get(name, "unassigned")
    macro = master in blocks
    top.shapes(macro_layers[unit] if macro else layers[unit]).insert(box)
    if macro:
        text = pya.Text(unit, pya.Trans(box.center()))
        text.size = 28 * units_per_micron
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        top.shapes(text_layer).insert(text)

# Legend right of the die
right = max(x for x, _ in outline)
high = max(y for _, y in outline)
step = 75 * units_per_micron
for index, unit in enumerate(classes):
    x = right + 80 * units_per_micron
    y = high - (index + 1) * step
    top.shapes(layers[unit]).insert(pya.Box(x, y, x + 50 * units_per_micron, y + 50 * units_per_micron))
    text = pya.Text(f"{unit} ({counts.get(unit, 0)} cells)", pya.Trans(pya.Point(x + 70 * units_per_micron, y + 25 * units_per_micron)))
    text.size = 34 * units_per_micron
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
index = view.show_layout(layout, False)
view.clear_layers()
for unit in classes:
    colour = int(palette[unit][1:], 16)
    for layer, fill in ((layers[unit], True), (macro_layers[unit], False)):
        node = pya.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = 1 if fill else 3
        view.insert_layer(view.end_layers(), node)
for layer, colour in ((outline_layer, 0x000000), (text_layer, 0x000000)):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox()
box = pya.DBox(box.left - 20, box.bottom - 20, box.right + 750, box.top + 20)
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
for unit in classes:
    print(f"{unit:<12} {counts.get(unit, 0):>7} cells")
print(f"Wrote {png}")
