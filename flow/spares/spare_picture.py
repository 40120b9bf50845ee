# Draws the spare clusters of each outline beside the other; run by klayout -zz -r.
import os
import re
import sys

import pya

definitions = os.environ["SPARE_PICTURE_DEFS"].split()
titles = os.environ["SPARE_PICTURE_TITLES"].split(",")
lefs = os.environ["SPARE_PICTURE_LEFS"].split()
png = os.environ["SPARE_PICTURE_PNG"]
width = int(os.environ.get("SPARE_PICTURE_WIDTH", "1600"))


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


for path in definitions + lefs:
    if not os.path.isfile(path):
        fail(f"{path} is missing")
if len(titles) != len(definitions):
    fail("one title is needed for each DEF")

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
def read_def(path):
    """Outline, units and placed components (name, master, x, y, orientation)."""
    outline = []
    units = 1000.0
    components = []
    section = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "COMPONENTS":
                section = True
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if section:
                statement = line if words[0] == "-" else statement + line
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                     statement, flags=re.S)
                    if match:
                        name, master, x, y, orientation = match.groups()
                        components.append((name, master, float(x), float(y), orientation))
                    statement = ""
    if not outline or not components:
        fail(f"{path}: no DIEAREA or no components")
    return outline, units, components


# KINDS
# Spares by what they are used for, then the tie cells, other logic and the
# SRAMs. Fillers are left out.
kinds = [("spare flops", "#d62728", re.compile(r"spare_\d+_sdfrbpq_")),
         ("spare gates", "#1f77b4", re.compile(r"spare_\d+_(nand2|nor2|inv|a21oi|o21ai|mux2|xor2)_")),
         ("spare buffer and delay", "#2ca02c", re.compile(r"spare_\d+_(buf|dlygate4sd3)_")),
         ("spare antenna diode", "#ff7f0e", re.compile(r"spare_\d+_antennanp_")),
         ("tie cells", "#000000", re.compile(r"spare_\d+_tie_")),
         ("logic", "#d9d9d9", None),
         ("SRAM", "#7f7f7f", None)]
physical = re.compile(r"sg13g2_(fill|decap)")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {name: layout.layer(index + 1, 0) for index, (name, _colour, _pattern) in enumerate(kinds)}
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
counts = []
offset = 0.0
for definition, title in zip(definitions, titles):
    outline, units, components = read_def(definition)
    scale = 1.0 / units
    points = [pya.DPoint(offset + x * scale, y * scale) for x, y in outline]
    top.shapes(outline_layer).insert(pya.DPolygon(points))
    tally = {}
    for name, master, x, y, orientation in components:
        if physical.match(master):
            continue
        if master not in sizes:
            fail(f"{name}: cell {master} is in no LEF given")
        kind = "SRAM" if master in blocks else next((kind for kind, _colour, pattern in kinds
                                                     if pattern and pattern.match(name)), "logic")
        tally[kind] = tally.get(kind, 0) + 1
        cell_width, cell_height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        # Spares are drawn 9 um wide at least, so that they show at this scale.
        grow = 0.0 if kind in ("logic", "SRAM", "tie cells") else max(0.0, (9.0 - cell_width) / 2)
        left = offset + x * scale
        bottom = y * scale
        top.shapes(layers[kind]).insert(pya.DBox(left - grow, bottom - grow, left + cell_width + grow,
                                                 bottom + cell_height + grow))
    high = max(y for _x, y in outline) * scale
    middle = offset + max(x for x, _y in outline) * scale / 2
    text = pya.DText(title, pya.DTrans(pya.DPoint(middle, high + 50)))
    text.size = 60
    text.halign = pya.Text.HAlignCenter
    text.valign = pya.Text.VAlignBottom
    top.shapes(text_layer).insert(text)
    counts.append((title, tally))
    offset += max(x for x, _y in outline) * scale + 250

# Legend under the outlines
for index, (name, _colour, _pattern) in enumerate(kinds):
    x = 100 + (index % 4) * 1300
    y = -150 - (index // 4) * 110
    top.shapes(layers[name]).insert(pya.DBox(x, y, x + 60, y + 60))
    text = pya.DText(name, pya.DTrans(pya.DPoint(x + 90, y + 30)))
    text.size = 55
    text.valign = pya.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for name, colour, _pattern in [kinds[-2], kinds[-1]] + kinds[:-2]:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if name == "SRAM" else 0
    node.width = 2 if name == "SRAM" else 1
    view.insert_layer(view.end_layers(), node)
for layer in (outline_layer, text_layer):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = 0
    node.fill_color = 0
    node.dither_pattern = 1
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox()
box = pya.DBox(box.left - 40, box.bottom - 40, box.right + 40, box.top + 120)
view.zoom_box(box)
view.save_image(png, width, int(width * box.height() / box.width()))
for title, tally in counts:
    print(f"{title}: " + ", ".join(f"{kind} {tally.get(kind, 0)}" for kind, _colour, _pattern in kinds))
print(f"Wrote {png}")
