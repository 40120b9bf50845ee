#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"{path}: no module {top}")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if not width:
                ports[name] = direction
                continue
            high, low = (int(value) for value in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path, top):
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+" + re.escape(top) + r"\s*$(.*?)^\s*END\s+" + re.escape(top) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no macro {top}")
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1).lower() if use else "signal"
        if use in ("power", "ground"):
            supplies[name] = use
        else:
            signals[name] = direction.group(1).lower() if direction else None
    return signals, supplies


def liberty_pins(path, top):
    text = open(path).read()
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", text)
    if cells != [top]:
        sys.exit(f"{path}: cells {cells}, where exactly {top} is expected")
    signals, supplies = {}, {}
    for match in re.finditer(r"\b(pin|pg_pin)\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text):
        body = text[match.end():match.end() + 2000]
        if match.group(1) == "pg_pin":
            kind = re.search(r"pg_type\s*:\s*\"?(\w+)", body)
            supplies[match.group(2)] = "power" if kind and kind.group(1).lower() == "primary_power" else "ground"
        else:
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
            signals[match.group(2)] = direction.group(1).lower() if direction else None
    return signals, supplies


def groups(text, start):
    """Yield (name, argument, body) for each group directly inside the one
    whose opening brace is at text[start]."""
    depth = 0
    position = start
    head = start + 1
    while True:
        brace = re.compile(r"[{}]").search(text, position)
        if not brace:
            raise ValueError("unbalanced braces")
        if brace.group() == "{":
            depth += 1
            if depth == 2:
                match = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", text[head:brace.start()])
                open_at = brace.start()
        else:
            depth -= 1
            if depth == 1 and match:
                yield match.group(1), match.group(2).strip().strip('"'), text[open_at:brace.end()]
                match = None
            if depth == 0:
                return
        position = brace.end()
        if depth == 1:
            head = position


# Clock-to-output, combinational and clock-insertion arcs: their delays must
# fall from each corner to the next faster one. A model written with several
# corners loaded takes the slow corner's delays into the fast view. Each table
# is read at one operating point, since the corners' tables have their own
# grids: an input slew of 0.1 ns and a load of 0.1 pF, linear between the
# grid's points and held at its edges.
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path")
DELAY_TABLES = ("cell_rise", "cell_fall")
OPERATING_POINT = {"input_net_transition": 0.1, "total_output_net_capacitance": 0.1}


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?", text)]


def table_indices(body):
    indices = {}
    for number in ("1", "2", "3"):
        index = re.search(r"\bindex_" + number + r"\s*\(([^()]*)\)", body)
        if index:
            indices[number] = numbers(index.group(1))
    return indices


def interpolate(axis, values, point):
    """Linear in one axis, held at its ends."""
    if len(axis) == 1 or point <= axis[0]:
        return values[0]
    if point >= axis[-1]:
        return values[-1]
    for low in range(len(axis) - 1):
        if axis[low] <= point <= axis[low + 1]:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError("unsorted index")


def table_value(path, where, template, body):
    """The table read at the operating point."""
    values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    values = numbers(values.group(1)) if values else []
    if not values:
        sys.exit(f"{path}: {where} has no values")
    if template.get("name") == "scalar" or len(values) == 1:
        return values[0]
    variables = template.get("variables", [])
    indices = dict(template.get("indices", {}))
    indices.update(table_indices(body))
    axes = []
    for number, variable in enumerate(variables, 1):
        if variable not in OPERATING_POINT:
            sys.exit(f"{path}: {where} varies with {variable}, which the check has no point for")
        if str(number) not in indices:
            sys.exit(f"{path}: {where} has no index_{number}")
        axes.append((indices[str(number)], OPERATING_POINT[variable]))
    size = 1
    for axis, _ in axes:
        size *= len(axis)
    if not axes or size != len(values):
        sys.exit(f"{path}: {where} has {len(values)} values for a grid of {size}")
    if len(axes) == 1:
        return interpolate(axes[0][0], values, axes[0][1])
    if len(axes) == 2:
        (rows, row_point), (columns, column_point) = axes
        width = len(columns)
        read_rows = [interpolate(columns, values[row * width:(row + 1) * width], column_point)
                     for row in range(len(rows))]
        return interpolate(rows, read_rows, row_point)
    sys.exit(f"{path}: {where} has {len(axes)} dimensions")


def liberty_delays(path):
    text = open(path).read()
    voltage = re.search(r"\bnom_voltage\s*:\s*([-\d.eE+]+)", text)
    if not voltage:
        sys.exit(f"{path}: no nom_voltage")
    templates = {}
    for match in re.finditer(r"\blu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", text):
        templates[match.group(1)] = {
            "name": match.group(1),
            "variables": [variable for _, variable in
                          sorted(re.findall(r"variable_(\d)\s*:\s*(\w+)", match.group(2)))],
            "indices": table_indices(match.group(2)),
        }
    delays = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        seen = {}
        for name, _, body in groups(text, match.end() - 1):
            if name != "timing":
                continue
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", body)
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", body)
            kind = kind.group(1) if kind else "combinational"
            if kind not in DELAY_TYPES:
                continue
            arc = (pin, related.group(1).strip() if related else "", kind)
            seen[arc] = seen.get(arc, 0) + 1
            for table, template, values in groups(body, body.index("{")):
                if table not in DELAY_TABLES:
                    continue
                where = f"pin {pin}, {table} of {kind} arc {seen[arc]}" + (f" from {arc[1]}" if arc[1] else "")
                if template != "scalar" and template not in templates:
                    sys.exit(f"{path}: {where} names template {template}, which is not defined")
                delays[arc + (seen[arc], table)] = table_value(
                    path, where, templates.get(template, {"name": "scalar"}), values)
    return float(voltage.group(1)), delays


def corner_order(paths):
    """The models come from the slowest corner to the fastest: every delay
    arc of each must be longer than the same arc in the next."""
    faults = []
    views = [(path,) + liberty_delays(path) for path in paths]
    for (slow, slow_voltage, slow_delays), (fast, fast_voltage, fast_delays) in zip(views, views[1:]):
        if not slow_delays:
            faults.append(f"{slow}: no delay arcs")
            continue
        if not fast_voltage > slow_voltage:
            faults.append(f"{fast}: nom_voltage {fast_voltage} is not above {slow_voltage} of {slow}, "
                          "the next slower model")
        if set(slow_delays) != set(fast_delays):
            faults.append(f"{fast}: {len(set(slow_delays) ^ set(fast_delays))} delay tables differ in kind "
                          f"from those of {slow}")
        common = sorted(set(slow_delays) & set(fast_delays))
        wrong = [key for key in common if not fast_delays[key] < slow_delays[key]]
        for pin, related, kind, number, table in wrong[:10]:
            key = (pin, related, kind, number, table)
            source = f" from {related}" if related else ""
            faults.append(f"{fast}: pin {pin}, {kind} arc {number}{source}, {table}: "
                          f"{fast_delays[key]:.4f} ns, not below {slow_delays[key]:.4f} ns of {slow}")
        if len(wrong) > 10:
            faults.append(f"{fast}: {len(wrong) - 10} more delay tables not below those of {slow}")
        if common and not wrong:
            ratios = sorted(fast_delays[key] / slow_delays[key] for key in common if slow_delays[key] > 0)
            print(f"{len(common)} delay tables of {fast} below those of {slow} "
                  f"(ratio {ratios[0]:.2f} to {ratios[-1]:.2f})")
    return faults


# PIN ORDER
# Coordinates are compared in database units of 1 nm, so that a pin that is
# off by one unit is told apart.
PIN_COLUMNS = ["pin", "direction", "use", "edge", "index", "layer", "x", "y", "width", "height"]
UPRIGHT_EDGES = ("west", "east", "notch_west", "notch_east")
EDGE_REACH = 1000


def units(value):
    return round(float(value) * 1000)


def box(centre_x, centre_y, width, height):
    """A pin's rectangle from its centre and size, in database units."""
    return (round((float(centre_x) - float(width) / 2) * 1000), round((float(centre_y) - float(height) / 2) * 1000),
            round((float(centre_x) + float(width) / 2) * 1000), round((float(centre_y) + float(height) / 2) * 1000))


def pin_view(path):
    """The pin order table. A generated reference begins with comment lines
    that name its generator."""
    with open(path, newline="") as file:
        reader = csv.reader(line for line in file if not line.startswith("#"))
        header = next(reader, None)
        if header != PIN_COLUMNS:
            sys.exit(f"{path}: columns {header}, where {','.join(PIN_COLUMNS)} is expected")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(PIN_COLUMNS):
                sys.exit(f"{path}, line {number}: {len(fields)} fields")
            row = dict(zip(PIN_COLUMNS, fields))
            try:
                row["index"] = int(row["index"])
                row["box"] = box(row["x"], row["y"], row["width"], row["height"])
            except ValueError:
                sys.exit(f"{path}, line {number}: a number is not readable")
            rows.append(row)
    if not rows:
        sys.exit(f"{path}: no pins")
    return rows


def pin_script(path):
    """The pins made by the script, in its order: name, layer and rectangle."""
    pins = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line.startswith(("place_pin ", "txp_supply_pin ")):
            continue
        signal = re.fullmatch(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                              r"-pin_size \{(\S+) (\S+)\}", line)
        supply = re.fullmatch(r"txp_supply_pin (\S+) (?:POWER|GROUND) (\S+) \{(\S+) (\S+)\} \{(\S+) (\S+)\}", line)
        match = signal or supply
        if not match:
            sys.exit(f"{path}, line {number}: not read: {line}")
        pins.append((match.group(1), match.group(2), box(*match.group(3, 4, 5, 6))))
    return pins


def lef_geometry(path, top):
    """Origin of the die in the block's frame, the size, the outline in the
    block's frame and every pin rectangle in the block's frame."""
    text = open(path).read()
    macro = re.search(r"^\s*MACRO\s+" + re.escape(top) + r"\s*$(.*?)^\s*END\s+" + re.escape(top) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no macro {top}")
    body = macro.group(1)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    overlap = re.search(r"LAYER\s+OVERLAP\s*;\s*POLYGON\s+([^;]+);", body)
    if not (foreign and size and overlap):
        sys.exit(f"{path}: FOREIGN, SIZE or the overlap polygon of {top} is missing")
    # FOREIGN gives where the GDS cell's origin, the block frame's, lies
    origin = (-units(foreign.group(1)), -units(foreign.group(2)))
    values = [units(value) for value in overlap.group(1).split()]
    outline = [(x + origin[0], y + origin[1]) for x, y in zip(values[0::2], values[1::2])]
    shapes = collections.Counter()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M):
            layer = None
            for line in port.splitlines():
                fields = line.replace(";", " ").split()
                if not fields:
                    continue
                if fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT" and layer and len(fields) == 5:
                    x1, y1, x2, y2 = (units(value) for value in fields[1:])
                    shapes[(name, layer, (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
                                          max(x1, x2) + origin[0], max(y1, y2) + origin[1]))] += 1
                else:
                    sys.exit(f"{path}: pin {name} has a shape that is not read: {line.strip()}")
    return {"origin": origin, "size": (units(size.group(1)), units(size.group(2))),
            "outline": outline, "shapes": shapes}


def inside(outline, x, y):
    crossings = 0
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx and ax > x and min(ay, by) < y < max(ay, by):
            crossings += 1
    return crossings % 2 == 1


def outline_edges(outline):
    """Each side of the outline, named as the pin order names it."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (ax, ay), (bx, by) in zip(outline, outline[1:] + outline[:1]):
        if ax == bx:
            if ax == min(xs):
                name = "west"
            elif ax == max(xs):
                name = "east"
            else:
                name = "notch_west" if inside(outline, ax - 1, (ay + by) / 2) else "notch_east"
        else:
            if ay == min(ys):
                name = "south"
            elif ay == max(ys):
                name = "north"
            else:
                name = "notch_south" if inside(outline, (ax + bx) / 2, ay - 1) else "notch_north"
        edges.append((name, (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))))
    return edges


def nearest_edge(edges, rectangle):
    x1, y1, x2, y2 = rectangle
    best, best_gap = None, EDGE_REACH
    for name, (ex1, ey1, ex2, ey2) in edges:
        gap = max(0, ex1 - x2, x1 - ex2) ** 2 + max(0, ey1 - y2, y1 - ey2) ** 2
        if gap ** 0.5 <= best_gap:
            best, best_gap = name, gap ** 0.5
    return best


def pin_order(path, rows, script, geometry, ports, supplies):
    """The pin order against the netlist's ports, the abstract's pins and the
    outline, and the pin script against the table."""
    faults = []
    signals = collections.Counter(row["pin"] for row in rows if row["use"] == "signal")
    for name in sorted(set(ports) - set(signals)):
        faults.append(f"{path}: port {name} has no pin")
    for name, count in sorted(signals.items()):
        if name not in ports:
            faults.append(f"{path}: pin {name} is not a port of the netlist")
        elif count != 1:
            faults.append(f"{path}: port {name} has {count} pins")
    for row in rows:
        name = row["pin"]
        if row["use"] == "signal":
            if name in ports and row["direction"] != ports[name]:
                faults.append(f"{path}: pin {name} is {row['direction']}, the netlist has {ports[name]}")
        elif supplies.get(name) != row["use"] or row["direction"] != "inout" or row["edge"] != "face":
            faults.append(f"{path}: supply pin {name} ({row['use']}, {row['direction']}, {row['edge']}) "
                          "is not an inout supply pin of the abstract on the face")

    # Shapes against the abstract
    shapes = collections.Counter((row["pin"], row["layer"], row["box"]) for row in rows)
    for name, layer, rectangle in sorted(shapes - geometry["shapes"]):
        faults.append(f"{path}: pin {name} on {layer} at {rectangle} nm is not in the abstract")
    for name, layer, rectangle in sorted(geometry["shapes"] - shapes):
        faults.append(f"{path}: the abstract's pin {name} on {layer} at {rectangle} nm is missing")

    # Edges and order along each edge
    edges = outline_edges(geometry["outline"])
    for row in rows:
        if row["use"] != "signal":
            continue
        edge = nearest_edge(edges, row["box"])
        if edge != row["edge"]:
            faults.append(f"{path}: pin {row['pin']} lies on {edge or 'no edge'}, not on {row['edge']}")
    for edge in sorted(set(row["edge"] for row in rows)):
        members = [row for row in rows if row["edge"] == edge]
        if edge in UPRIGHT_EDGES:
            members.sort(key=lambda row: (row["box"][1], row["box"][0]))
        else:
            members.sort(key=lambda row: (row["box"][0], row["box"][1]))
        for position, row in enumerate(members, 1):
            if row["index"] != position:
                faults.append(f"{path}: pin {row['pin']} is number {position} along {edge}, "
                              f"not {row['index']}")

    # The script makes the table's pins, in its order
    listed = [(row["pin"], row["layer"], row["box"]) for row in rows]
    if script != listed:
        differ = sum(1 for made, wanted in zip(script, listed) if made != wanted)
        faults.append(f"{path}: the pin script makes {len(script)} pins against {len(listed)} in the table, "
                      f"{differ + abs(len(script) - len(listed))} of them differ")
    return faults


def kept_pins(name, rows, geometry, reference_name, reference_rows, reference_geometry):
    """The reduced outline against the base: the same die but for a strip along
    the south edge, every pin off the south edge where it was, and the south
    pins in the base's order and x positions, moved north by the cut."""
    faults = []
    width, height = geometry["size"]
    base_width, base_height = reference_geometry["size"]
    cut = base_height - height
    north = geometry["origin"][1] + height
    base_north = reference_geometry["origin"][1] + base_height
    if width != base_width or geometry["origin"][0] != reference_geometry["origin"][0] or north != base_north:
        faults.append(f"{name}: the die is not the base's less a strip along the south edge")
    if geometry["origin"][1] - reference_geometry["origin"][1] != cut:
        faults.append(f"{name}: the south edge lies {geometry['origin'][1] - reference_geometry['origin'][1]} nm "
                      f"north of the base's, where the height is {cut} nm less")
    print(f"Cut of the reduced outline: {cut / 1000:.3f} um, from the two abstracts")

    def key(row):
        return row["pin"], row["layer"], row["box"], row["edge"], row["index"]

    kept = collections.Counter(key(row) for row in reference_rows if row["edge"] != "south")
    present = collections.Counter(key(row) for row in rows if row["edge"] != "south")
    for pin, layer, rectangle, edge, index in sorted(kept - present):
        faults.append(f"{name}: kept pin {pin} ({edge} {index}, {layer} at {rectangle} nm in {reference_name}) "
                      "is not where it was")
    for pin, layer, rectangle, edge, index in sorted(present - kept):
        faults.append(f"{name}: pin {pin} ({edge} {index}, {layer} at {rectangle} nm) is not a kept pin "
                      f"of {reference_name}")

    south = sorted((row for row in rows if row["edge"] == "south"), key=lambda row: row["index"])
    base_south = sorted((row for row in reference_rows if row["edge"] == "south"), key=lambda row: row["index"])
    if [row["pin"] for row in south] != [row["pin"] for row in base_south]:
        wrong = [f"{row['index']} {row['pin']}" for row, base in zip(south, base_south) if row["pin"] != base["pin"]]
        faults.append(f"{name}: the south pins are not in the order of {reference_name}: "
                      f"{len(south)} against {len(base_south)}, differing at " + ", ".join(wrong[:6]))
    for row, base in zip(south, base_south):
        x1, y1, x2, y2 = base["box"]
        moved = (x1, y1 + cut, x2, y2 + cut)
        if row["pin"] == base["pin"] and (row["layer"], row["box"]) != (base["layer"], moved):
            faults.append(f"{name}: south pin {row['pin']} on {row['layer']} at {row['box']} nm, where "
                          f"{reference_name} moved north by the cut puts it on {base['layer']} at {moved} nm")
    if not faults:
        print(f"{len(kept)} kept pin shapes where they were in {reference_name}, and {len(south)} south pins "
              f"in its order, moved north by the cut")
    return faults


def release_order(name, rows, release_name, release_rows):
    """Every pin shape, signal and supply, with the edge, index, layer, centre
    and size that the release gave it. A supply net's shapes are paired in
    their order along the face."""
    def label(row, count):
        return row["pin"] if row["use"] == "signal" else f"{row['pin']} (shape {count})"

    def shapes(table):
        seen = collections.Counter()
        keyed = {}
        for row in table:
            seen[row["pin"]] += 1
            keyed[label(row, seen[row["pin"]])] = row
        return keyed

    def describe(row):
        return (f"{row['direction']} {row['use']} on {row['edge']} {row['index']}, {row['layer']} "
                f"at {row['box']} nm")

    def fields(row):
        return row["direction"], row["use"], row["edge"], row["index"], row["layer"], row["box"]

    faults = []
    present, released = shapes(rows), shapes(release_rows)
    for pin in sorted(set(released) - set(present)):
        faults.append(f"{name}: pin {pin} of the release pin order {release_name} is missing")
    for pin in sorted(set(present) - set(released)):
        faults.append(f"{name}: pin {pin} is not in the release pin order {release_name}")
    for pin in sorted(set(present) & set(released)):
        if fields(present[pin]) != fields(released[pin]):
            faults.append(f"{name}: pin {pin} differs from the release pin order {release_name}: "
                          f"{describe(present[pin])}, where the release has {describe(released[pin])}")
    if not faults:
        print(f"{len(rows)} pin shapes equal the release pin order {release_name}")
    return faults


def compare(reference_name, reference, name, other, what):
    faults = []
    for pin in sorted(set(reference) - set(other)):
        faults.append(f"{name}: {what} {pin} of {reference_name} is missing")
    for pin in sorted(set(other) - set(reference)):
        faults.append(f"{name}: {what} {pin} is not in {reference_name}")
    for pin in sorted(set(reference) & set(other)):
        if reference[pin] != other[pin]:
            faults.append(f"{name}: {what} {pin} is {other[pin]}, {reference_name} has {reference[pin]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="txp")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True,
                        help="a timing model of the func mode; several are given from the slowest corner "
                             "to the fastest")
    parser.add_argument("--shift-liberty", action="append", default=[],
                        help="a timing model of the shift mode, held as the func models are")
    parser.add_argument("--pins", help="the pin order table, with its pin script beside it")
    parser.add_argument("--reference",
                        help="the base outline's hand-off folder, whose pins the reduced outline keeps")
    parser.add_argument("--release",
                        help="the released pin order of the same outline, which the pin order must equal")
    arguments = parser.parse_args()
    if (arguments.reference or arguments.release) and not arguments.pins:
        parser.error("--reference and --release need --pins")

    ports = netlist_ports(arguments.netlist, arguments.top)
    if not ports:
        sys.exit(f"{arguments.netlist}: module {arguments.top} has no ports")
    lef_signals, lef_supplies = lef_pins(arguments.lef, arguments.top)
    faults = compare(arguments.netlist, ports, arguments.lef, lef_signals, "pin")
    if not lef_supplies:
        faults.append(f"{arguments.lef}: no supply pins")
    models = arguments.liberty + arguments.shift_liberty
    for path in models:
        signals, supplies = liberty_pins(path, arguments.top)
        faults += compare(arguments.netlist, ports, path, signals, "pin")
        faults += compare(arguments.lef, lef_supplies, path, supplies, "supply pin")
    ordered = [paths for paths in (arguments.liberty, arguments.shift_liberty) if len(paths) > 1]
    for paths in ordered:
        faults += corner_order(paths)

    rows = []
    if arguments.pins:
        rows = pin_view(arguments.pins)
        script = os.path.splitext(arguments.pins)[0] + ".tcl"
        geometry = lef_geometry(arguments.lef, arguments.top)
        faults += pin_order(arguments.pins, rows, pin_script(script), geometry, ports, lef_supplies)
    if arguments.reference:
        reference_pins = os.path.join(arguments.reference, os.path.basename(arguments.pins))
        reference_lef = os.path.join(arguments.reference, os.path.basename(arguments.lef))
        reference_rows = pin_view(reference_pins)
        reference_geometry = lef_geometry(reference_lef, arguments.top)
        reference_script = pin_script(os.path.splitext(reference_pins)[0] + ".tcl")
        reference_faults = pin_order(reference_pins, reference_rows, reference_script, reference_geometry,
                                     ports, lef_supplies)
        faults += reference_faults
        if not reference_faults:
            faults += kept_pins(arguments.pins, rows, geometry, reference_pins, reference_rows, reference_geometry)
    if arguments.release:
        faults += release_order(arguments.pins, rows, arguments.release, pin_view(arguments.release))

    for fault in faults:
        print(fault)
    if faults:
        print("FAIL: the hand-off views disagree as above")
        return 1
    print(f"{len(ports)} ports and {len(lef_supplies)} supply pins agree in the netlist, the abstract "
          f"and the timing models ({len(models)})"
          + (", whose delays fall from corner to corner" if ordered else "")
          + (f", and with the pin order of {len(rows)} pin shapes" if rows else "")
          + (", which equals the release's" if arguments.release else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
