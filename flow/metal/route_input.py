#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layer_changes import def_vias, lef_layers_and_vias  # noqa: E402

STATEMENT = re.compile(r"^    - (\S+) (.*?);$", re.M | re.S)
ROUTING = re.compile(r"\s+\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s")
PATHS = re.compile(r"\s+(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD))\s+")
SEGMENT = re.compile(r"(\S+)( \d+)? \( (\d+) (\d+)( \d+)? \) \( (\S+) (\S+)( \d+)? \)$")
VIA = re.compile(r"(\S+) \( (\d+) (\d+) \) (\S+)$")
PATCH = re.compile(r"(\S+) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$")


def plain(name):
    return name.replace("\\", "")


def nets(text, path):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    found = {}
    for match in STATEMENT.finditer(section.group(1)):
        head = re.split(r"\s\+ ", match.group(2), maxsplit=1)[0]
        span = (section.start(1) + match.start(), section.start(1) + match.end())
        found[plain(match.group(1))] = (frozenset(re.findall(r"\( (\S+) (\S+) \)", head)), span, match.group(1))
    return found


def elements(statement, vias):
    """The head of a net's statement, its wiring as one element a path (a
    segment, a via or a patch), and whether every path was read so."""
    parts = ROUTING.split(statement.rstrip(" ;\n"), maxsplit=1)
    if len(parts) == 1:
        return statement.rstrip(" ;\n"), [], True
    found, whole = [], True
    for path in PATHS.split(parts[1]):
        path = path.strip()
        segment, via, patch = SEGMENT.match(path), VIA.match(path), PATCH.match(path)
        if segment:
            layer, width, x1, y1, end1, x2, y2, end2 = segment.groups()
            x1, y1 = int(x1), int(y1)
            x2, y2 = x1 if x2 == "*" else int(x2), y1 if y2 == "*" else int(y2)
            if x1 != x2 and y1 != y2:
                whole = False
                continue
            found.append(["segment", layer, (x1, y1), (x2, y2), width or "", end1 or "", end2 or ""])
        elif via and via.group(4) in vias:
            layers = vias[via.group(4)]
            found.append(["via", layers[0], layers[-1], (int(via.group(2)), int(via.group(3))), via.group(4), layers])
        elif patch:
            found.append(["patch", patch.group(1), (int(patch.group(2)), int(patch.group(3))), patch.group(4, 5, 6, 7)])
        else:
            whole = False
    return parts[0], found, whole


def text(element):
    if element[0] == "segment":
        _, layer, (x1, y1), (x2, y2), width, end1, end2 = element
        return f"{layer}{width} ( {x1} {y1}{end1} ) ( {x2} {y2}{end2} )"
    if element[0] == "via":
        _, bottom, _, (x, y), name, _ = element
        return f"{bottom} ( {x} {y} ) {name}"
    _, layer, (x, y), box = element
    return f"{layer} ( {x} {y} ) RECT ( {' '.join(box)} )"


def layers(element):
    if element[0] == "via":
        return set(element[5])
    return {element[1]}


def on_segment(point, element):
    (x1, y1), (x2, y2) = sorted([element[2], element[3]])
    return x1 <= point[0] <= x2 and y1 <= point[1] <= y2


def prune(wiring, terminals):
    """Takes off the wiring that leads to no terminal: vias with a dead end,
    segments that touch fewer than two live points, and patches left alone.
    A segment that reaches past its last live point is cut back to it."""
    alive = list(wiring)
    while True:
        ends = defaultdict(int)
        for element in alive:
            if element[0] == "segment":
                ends[(element[1], element[2])] += 1
                ends[(element[1], element[3])] += 1
            elif element[0] == "via":
                ends[(element[1], element[3])] += 1
                ends[(element[2], element[3])] += 1
        nodes_by_layer = defaultdict(set)
        for layer, point in ends:
            nodes_by_layer[layer].add(point)
        touches = defaultdict(int, ends)
        for element in alive:
            if element[0] == "segment":
                for point in nodes_by_layer[element[1]]:
                    if point not in (element[2], element[3]) and on_segment(point, element):
                        touches[(element[1], point)] += 1

        def live(node):
            return node in terminals or touches[node] > 1

        kept = []
        for element in alive:
            if element[0] == "via":
                if live((element[1], element[3])) and live((element[2], element[3])):
                    kept.append(element)
            elif element[0] == "segment":
                points = sorted(point for point in nodes_by_layer[element[1]] if on_segment(point, element)
                                and ((element[1], point) in terminals or touches[(element[1], point)] > 1))
                if len(points) >= 2:
                    first, last = element[2], element[3]
                    span = (points[0], points[-1]) if first <= last else (points[-1], points[0])
                    kept.append(element[:2] + list(span) + [element[4], element[5] if span[0] == first else "",
                                                            element[6] if span[1] == last else ""])
            elif (element[1], element[2]) in terminals or touches[(element[1], element[2])] > 0:
                kept.append(element)
        if kept == alive:
            return kept
        alive = kept


def main():
    parser = argparse.ArgumentParser(description="Compares each net's pins before and after the logic edits, checks "
                                     "the list of changed nets against them, and writes the routing input: the "
                                     "patched DEF with each changed net's wiring cut back to its remaining pins, "
                                     "and the Via1 of each pin that changed nets handed to its new net.")
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("patched", help="DEF after the logic edits")
    parser.add_argument("changed_nets")
    parser.add_argument("--released", help="nets whose pins stay but whose wiring the router may move")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--pin-shapes", required=True, help="NET LAYER X1 Y1 X2 Y2 of the changed nets' pins")
    parser.add_argument("--kept", default="Metal1 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2",
                        help="layers that must not change")
    parser.add_argument("--changes", required=True, help="out: each changed net and how its pins and wiring changed")
    parser.add_argument("--route-input", required=True, help="out: DEF for the scratch session")
    arguments = parser.parse_args()

    patched_text = open(arguments.patched).read()
    start_text = open(arguments.start).read()
    before = nets(start_text, arguments.start)
    after = nets(patched_text, arguments.patched)
    listed = {plain(line.strip()) for line in open(arguments.changed_nets) if line.strip()}
    vias = dict(lef_layers_and_vias(arguments.lef)[1], **def_vias(patched_text))
    kept_layers = set(arguments.kept.split())

    # PIN CHANGES
    kinds, faults = {}, []
    for name in sorted(before.keys() | after.keys()):
        old = before[name][0] if name in before else None
        new = after[name][0] if name in after else None
        if old == new:
            if name in listed:
                faults.append(f"{name} is listed, but its pins did not change")
            continue
        if name not in listed:
            faults.append(f"{name} changed its pins, but is not listed")
        kinds[name] = ("new" if old is None else "removed" if new is None else
                       "gained" if old < new else "lost" if new < old else "moved")
    for name in sorted(listed - before.keys() - after.keys()):
        faults.append(f"{name} is listed, but is in neither DEF")
    for line in open(arguments.released) if arguments.released else []:
        name = plain(line.strip())
        if not name:
            continue
        if name in kinds or name not in before or name not in after:
            faults.append(f"{name} is released, but its pins changed or it is new or removed")
        else:
            kinds[name] = "released"
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)

    # PIN SHAPES
    pins = defaultdict(list)
    for line in open(arguments.pin_shapes):
        net, layer, *box = line.split()
        pins[layer].append((plain(net), *map(int, box)))

    def owner(layer, point):
        for net, x1, y1, x2, y2 in pins[layer]:
            if x1 <= point[0] <= x2 and y1 <= point[1] <= y2:
                return net
        return None

    # WIRING CUT BACK
    # A net keeps the wiring that still joins its pins. Where a path is not
    # one plain segment, via or patch, only the vias on its pins are kept and
    # the router wires the rest anew. Wiring that reaches a kept layer (the
    # Via1 on each pin, Via4 and Metal5) is fixed, and the router may move
    # the rest where a pin that changed nets leaves too little space.
    heads, wiring, notes = {}, {}, {}
    handed = defaultdict(list)
    for name in kinds:
        if name not in after:
            start, end = before[name][1]
            _, found, _ = elements(start_text[start:end], vias)
            for element in found:
                if element[0] == "via" and element[1] == "Metal1" and owner("Metal1", element[3]):
                    handed[owner("Metal1", element[3])].append(element)
            continue
        start, end = after[name][1]
        heads[name], found, whole = elements(patched_text[start:end], vias)
        terminals = set()
        for element in found:
            nodes = [(element[1], element[2]), (element[1], element[3])] if element[0] == "segment" else \
                [(element[1], element[3]), (element[2], element[3])] if element[0] == "via" else [(element[1], element[2])]
            terminals |= {node for node in nodes if owner(*node) == name}
        if whole:
            kept = prune(found, terminals)
            notes[name] = f"{len(found)} shapes, {len(kept)} kept"
        else:
            kept = [element for element in found if element[0] == "via" and (element[1], element[3]) in terminals]
            notes[name] = f"routed anew, {len(kept)} pin vias kept"
        for element in found:
            if element[0] == "via" and element[1] == "Metal1" and element not in kept:
                new_owner = owner("Metal1", element[3])
                if new_owner and new_owner != name:
                    handed[new_owner].append(element)
        wiring[name] = kept
    for name, stubs in handed.items():
        wiring[name] += [stub for stub in stubs if stub not in wiring[name]]

    # ROUTING INPUT
    pieces, at = [], 0
    for name in sorted(wiring, key=lambda name: after[name][1]):
        start, end = after[name][1]
        statement = heads[name]
        for kind, on_kept in (("ROUTED", False), ("FIXED", True)):
            paths = [text(element) for element in wiring[name] if bool(layers(element) & kept_layers) == on_kept]
            statement += f"\n      + {kind} " + "\n      NEW ".join(paths) if paths else ""
        statement += " ;"
        pieces += [patched_text[at:start], statement]
        at = end
    pieces.append(patched_text[at:])
    with open(arguments.route_input, "w") as out:
        out.write("".join(pieces))

    with open(arguments.changes, "w") as out:
        for name in sorted(kinds):
            spelled = (after.get(name) or before[name])[2]
            handed_vias = f", {len(handed[name])} pin vias handed over" if handed.get(name) else ""
            out.write(f"{spelled} {kinds[name]} {notes.get(name, 'no wiring')}{handed_vias}\n")
    counts = {kind: list(kinds.values()).count(kind) for kind in ("gained", "lost", "moved", "new", "removed", "released")}
    print("Changed nets: " + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))


if __name__ == "__main__":
    main()
