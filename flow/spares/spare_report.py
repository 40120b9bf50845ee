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
    """Macro name to (width, height, is_block, {pin: direction})."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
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
    return macros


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
    parser.add_argument("--start", help="DEF of the layout before the spares, for the changes")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macros = read_lef(options.lef)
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
                    elif net is not None and (master != options.tie or not net.startswith(cluster + "_")):
                        problems.append(f"output {pin} of {name} drives {net}")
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
    lines = [f"layout {options.definition}", f"clusters {len(clusters)}, tie nets {len(tie_nets)}", "",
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
