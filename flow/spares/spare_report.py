#!/usr/bin/env python3

import argparse
import collections
import re
import sys

import numpy

PREFIX = "spare_"
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
CLUSTER = re.compile(r"^(spare_\d+)_(\w+?)_(\d+)$")


class Failure(Exception):
    pass


# LEF
def read_lef(paths):
    """Macro name to (width, height, is_block, {pin: direction}); via name to
    {layer: [rect]}; routing layer to wire width, all in microns."""
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        macro = None
        pin = None
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and len(words) > 1 and macro is None:
                    via = words[1]
                    vias[via] = collections.defaultdict(list)
                elif via is not None:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer:
                        vias[via][layer].append(tuple(float(word) for word in words[1:5]))
                    elif words[0] == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    continue
                if words[0] == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                elif words[0] == "WIDTH" and macro is None and layer and layer not in widths:
                    widths[layer] = float(words[1])
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = [0.0, 0.0, False, {}]
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro][0:2] = [float(words[1]), float(words[3])]
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                    macros[macro][2] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[macro][3][pin] = words[1]
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    macros[macro][3].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return macros, vias, widths


def shapes(routing, units, vias, widths):
    """Rectangles in microns of a net's routing, as (layer, x1, y1, x2, y2),
    and its vias as (name, x, y)."""
    rects, placed = [], []
    for path in re.split(r"\bNEW\b|\bROUTED\b", routing):
        match = re.match(r"\s*(\w+)\s+(.*?)\s*;?\s*$", path, flags=re.S)
        if not match:
            continue
        layer, body = match.groups()
        points = []
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", body):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        half = widths.get(layer, 0.0) / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        name = re.search(r"\)\s+([A-Za-z]\w*)\s*$", body)
        if patch and points:
            x, y = points[-1]
            dx1, dy1, dx2, dy2 = (int(value) / units for value in patch.groups())
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
        elif name and points and name.group(1) in vias:
            x, y = points[-1]
            placed.append((name.group(1), x, y))
            for via_layer, boxes in vias[name.group(1)].items():
                rects += [(via_layer, x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in boxes]
    return rects, placed


def area(rect):
    return max(0.0, rect[3] - rect[1]) * max(0.0, rect[4] - rect[2])


def overlap(first, second):
    return (first[0], max(first[1], second[1]), max(first[2], second[2]), min(first[3], second[3]), min(first[4], second[4]))


# DEF
def read_def(path):
    """Units, components {name: (master, x, y, orient)} and nets {name: (pins, layers, routing text)}."""
    units = 1000.0
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                name = text.split()[1].replace("\\", "")
                head, _, rest = text.partition("+")
                pins = [(component.replace("\\", ""), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                layers = collections.Counter()
                routing = ""
                if "ROUTED" in rest:
                    routing = rest[rest.index("ROUTED"):]
                    for segment in re.split(r"\bNEW\b|\bROUTED\b", routing):
                        match = re.match(r"\s*(\w+)\s+(.*)", segment)
                        if not match:
                            continue
                        layer, body = match.groups()
                        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", body)
                        via = re.search(r"\)\s+(top)?via(\d)", body, flags=re.I)
                        if len(points) >= 2:
                            layers[layer] += 1
                        if via:
                            layers[("TopVia" if via.group(1) else "Via") + via.group(2)] += 1
                        if "RECT" in body and len(points) < 2:
                            layers[layer] += 1
                nets[name] = (pins, layers, routing)
    if not components:
        raise Failure(f"{path}: no components")
    return units, components, nets


def role(master):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", master))


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout by master, their ties and their reach.")
    parser.add_argument("definition", help="final DEF of a layout with spares")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cluster", required=True, help="MASTER:COUNT words of one cluster")
    parser.add_argument("--tie", required=True, help="tie cell master")
    parser.add_argument("--tie-loads", type=int, required=True, help="most inputs on one tie net")
    parser.add_argument("--layers", required=True, help="routing layers of the tie nets, such as Metal2-Metal4")
    parser.add_argument("--landing-area", type=float, default=0.144, help="least Metal2 area of an output stub, um2")
    parser.add_argument("--start", help="DEF of the layout before the spares, for the changes")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macros, vias, widths = read_lef(options.lef)
    units, components, nets = read_def(options.definition)
    recipe = {}
    for word in options.cluster.split():
        master, count = word.split(":")
        recipe[master] = int(count)
    masters = sorted(recipe, key=lambda master: (-recipe[master], master))
    for master in list(recipe) + [options.tie]:
        if master not in macros:
            raise Failure(f"{master} is in no LEF given")
    problems = []

    # SPARES AND TIES
    clusters = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (master, *_place) in components.items():
        if not name.startswith(PREFIX):
            continue
        match = CLUSTER.match(name)
        if not match:
            problems.append(f"{name}: a spare name must be spare_NN_ROLE_I")
            continue
        cluster, name_role, _index = match.groups()
        expected = options.tie if name_role == "tie" else None
        if expected is None:
            expected = next((candidate for candidate in recipe if role(candidate) == name_role), None)
        if master != expected:
            problems.append(f"{name} is {master}, not the master of its role ({expected})")
        clusters[cluster][master].append(name)
    if not clusters:
        problems.append("the layout holds no spare cell")
    ties_needed = None
    for cluster, found in sorted(clusters.items()):
        for master, count in recipe.items():
            if len(found.get(master, [])) != count:
                problems.append(f"{cluster} holds {len(found.get(master, []))} {master}, not {count}")
        inputs = sum(count * list(macros[master][3].values()).count("INPUT") for master, count in recipe.items())
        ties_needed = -(-inputs // options.tie_loads)
        if len(found.get(options.tie, [])) != ties_needed:
            problems.append(f"{cluster} holds {len(found.get(options.tie, []))} tie cells, not {ties_needed}")

    # Connections of every spare pin
    connection = {}
    for net, (pins, _layers, _routing) in nets.items():
        for component, pin in pins:
            connection[(component, pin)] = net
    low, high = (int(layer) for layer in re.findall(r"\d+", options.layers))
    allowed = {f"Metal{level}" for level in range(low, high + 1)} | {f"Via{level}" for level in range(low - 1, high)}
    tie_layers = collections.Counter()
    tie_nets = set()
    stubs = {}
    for cluster, found in clusters.items():
        for master, names in found.items():
            for name in names:
                for pin, direction in macros[master][3].items():
                    net = connection.get((name, pin))
                    if direction == "INPUT":
                        if net is None:
                            problems.append(f"input {pin} of {name} is not tied")
                            continue
                        drivers = [component for component, driver_pin in nets[net][0]
                                   if component != "PIN" and components.get(component, ("",))[0] == options.tie]
                        if len(drivers) != 1 or not drivers[0].startswith(cluster + "_tie_"):
                            problems.append(f"input {pin} of {name} is on {net}, which no tie cell of {cluster} drives")
                        else:
                            tie_nets.add(net)
                    elif master == options.tie:
                        if net is None or not net.startswith(cluster + "_low_"):
                            problems.append(f"tie {name} drives {net or 'nothing'}, no tie net of {cluster}")
                    elif net != f"{name}_out":
                        problems.append(f"output {pin} of {name} is on {net or 'no net'}, not on its stub {name}_out")
                    else:
                        stubs[net] = name
    for net in sorted(tie_nets):
        pins, layers, routing = nets[net]
        loads = [pin for pin in pins if components.get(pin[0], ("",))[0] != options.tie]
        if len(loads) > options.tie_loads:
            problems.append(f"tie net {net} has {len(loads)} loads, more than {options.tie_loads}")
        if any(not component.startswith(PREFIX) for component, _pin in pins):
            problems.append(f"tie net {net} reaches a cell that is no spare")
        if not routing:
            problems.append(f"tie net {net} is not routed")
        outside = sorted(set(layers) - allowed)
        if outside:
            problems.append(f"tie net {net} has wiring on {', '.join(outside)}")
        tie_layers.update(layers)

    # OUTPUT STUBS
    # A stub net holds its spare's output pin alone, exactly one Via1 inside
    # the cell and Metal2 of at least the minimum area, and no other net's
    # Metal2 or Metal3 wire lies over its landing.
    landings = {}
    for net, name in sorted(stubs.items()):
        pins, _layers, routing = nets[net]
        rects, placed = shapes(routing, units, vias, widths)
        master, x, y, orient = components[name]
        width, height = macros[master][0:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = ("", x / units, y / units, x / units + width, y / units + height)
        metal2 = [rect for rect in rects if rect[0] == "Metal2"]
        wires = [rect for rect in metal2 if rect not in
                 [("Metal2", vx + x1, vy + y1, vx + x2, vy + y2) for via, vx, vy in placed for x1, y1, x2, y2 in vias[via]["Metal2"]]]
        if len(pins) != 1:
            problems.append(f"stub {net} has {len(pins)} pins")
        if len(placed) != 1 or not placed[0][0].startswith("Via1") \
                or not (cell[1] <= placed[0][1] <= cell[3] and cell[2] <= placed[0][2] <= cell[4]):
            problems.append(f"stub {net} has not exactly one Via1 on its pin: {[via for via, *_ in placed]}")
        elif len(wires) != 1 or {rect[0] for rect in rects} != {"Metal1", "Via1", "Metal2"}:
            problems.append(f"stub {net} has other wiring than one Via1 and one Metal2 wire")
        else:
            pad = next(rect for rect in metal2 if rect not in wires)
            landing = area(wires[0]) + area(pad) - area(overlap(wires[0], pad))
            if landing < options.landing_area - 1e-6:
                problems.append(f"stub {net} has {landing:.3f} um2 of Metal2, less than {options.landing_area}")
            landings[net] = wires[0]

    # Other nets' wiring on the landings: Metal2 there is a fault, Metal3 over
    # part of one is counted, and Metal3 over all of one is a fault too,
    # since it leaves the landing reachable from Metal2 alone.
    buckets = collections.defaultdict(list)
    for net, rect in landings.items():
        buckets[(int(rect[1] // 10), int(rect[2] // 10))].append((net, rect))
    metal3 = collections.defaultdict(list)
    for net, (_pins, _layers, routing) in nets.items():
        if not routing or net in landings:
            continue
        for rect in shapes(routing, units, vias, widths)[0]:
            if rect[0] not in ("Metal2", "Metal3"):
                continue
            for i in range(int(rect[1] // 10) - 1, int(rect[3] // 10) + 1):
                for j in range(int(rect[2] // 10) - 1, int(rect[4] // 10) + 1):
                    for stub, landing in buckets.get((i, j), []):
                        cover = overlap(rect, landing)
                        if cover[3] > cover[1] and cover[4] > cover[2]:
                            if rect[0] == "Metal2":
                                problems.append(f"{net} has Metal2 on the landing of {stub}")
                            else:
                                metal3[stub].append(cover)
    under_metal3 = 0
    for stub, covers in metal3.items():
        landing = landings[stub]
        upright = landing[4] - landing[2] > landing[3] - landing[1]
        spans = sorted((cover[2], cover[4]) if upright else (cover[1], cover[3]) for cover in covers)
        reach = landing[2] if upright else landing[1]
        for low, high in spans:
            if low > reach + 1e-6:
                break
            reach = max(reach, high)
        if reach >= (landing[4] if upright else landing[3]) - 1e-6:
            under_metal3 += 1
            problems.append(f"other nets' Metal3 lies over the whole landing of {stub}")

    # REACH
    # Straight and Manhattan distance from the centre of every logic cell to
    # the centre of the nearest spare of each master
    def centre(name):
        master, x, y, orient = components[name]
        width, height = macros[master][0:2]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / units + width / 2, y / units + height / 2

    logic = [name for name, (master, *_place) in components.items()
             if not name.startswith(PREFIX) and not PHYSICAL.match(master) and master in macros
             and not macros[master][2]]
    unknown = sorted({master for master, *_place in components.values() if master not in macros})
    if unknown:
        problems.append(f"masters in no LEF given: {', '.join(unknown[:5])}")
    places = numpy.array([centre(name) for name in logic])
    reach = {}
    for master in masters:
        spares = [name for found in clusters.values() for name in found.get(master, [])]
        if not spares or not len(places):
            continue
        points = numpy.array([centre(name) for name in spares])
        straight = numpy.full(len(places), numpy.inf)
        manhattan = numpy.full(len(places), numpy.inf)
        for point in points:
            offset = numpy.abs(places - point)
            straight = numpy.minimum(straight, numpy.hypot(offset[:, 0], offset[:, 1]))
            manhattan = numpy.minimum(manhattan, offset.sum(axis=1))
        farthest = int(numpy.argmax(straight))
        reach[master] = (len(spares), straight[farthest], logic[farthest], manhattan.max())

    # CHANGES
    changes = []
    if options.start:
        _start_units, start_components, start_nets = read_def(options.start)
        def filler(master):
            return PHYSICAL.match(master) and "antenna" not in master

        moved = [name for name, value in start_components.items()
                 if not filler(value[0]) and name in components and components[name] != value]
        removed = [name for name, value in start_components.items() if not filler(value[0]) and name not in components]
        added = [name for name, value in components.items() if name not in start_components]
        strange = [name for name in added if not name.startswith(PREFIX) and not filler(components[name][0])]
        fillers_removed = sum(1 for name, value in start_components.items() if filler(value[0]) and name not in components)
        fillers_added = sum(1 for name in added if filler(components[name][0]))
        rerouted = sorted(name for name, value in start_nets.items() if name in nets and nets[name][2] != value[2])
        repinned = sorted(name for name, value in start_nets.items()
                          if name in nets and sorted(nets[name][0]) != sorted(value[0]))
        for kind, names in (("cells of the start moved", moved), ("cells of the start removed", removed),
                            ("cells added that are no spares", strange), ("nets of the start with other pins", repinned)):
            if names:
                problems.append(f"{len(names)} {kind}, first {names[0]}")
        changes = [
            f"start {options.start}",
            f"cells added {len(added) - fillers_added} (spares and ties), fillers removed {fillers_removed}, "
            f"fillers added {fillers_added}",
            f"cells moved {len(moved)}, removed {len(removed)}",
            f"nets of the start with other wiring {len(rerouted)}" + (f": {' '.join(rerouted[:12])}" if rerouted else ""),
        ]

    # REPORT
    lines = [f"layout {options.definition}",
             f"clusters {len(clusters)}, tie nets {len(tie_nets)}, output stubs {len(stubs)}",
             f"stub landings with other nets' Metal3 over part {len(metal3) - under_metal3}, over all {under_metal3}", "",
             f"{'master':<22} {'spares':>6} {'farthest logic cell, um':>24} {'manhattan, um':>14}  cell"]
    for master in masters:
        if master in reach:
            count, straight, name, manhattan = reach[master]
            lines.append(f"{master:<22} {count:>6} {straight:>24.1f} {manhattan:>14.1f}  {name}")
    lines += ["", "tie net wiring by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(tie_layers.items()))]
    if changes:
        lines += [""] + changes
    lines += [f"PROBLEM {problem}" for problem in problems[:40]]
    if len(problems) > 40:
        lines.append(f"PROBLEM and {len(problems) - 40} more")
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if problems:
        raise Failure(f"{len(problems)} problems with the spares of {options.definition}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
