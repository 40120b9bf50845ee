#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^    - (\S+) (.*?);$", re.M | re.S)
ROUTING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?=\s\+ (?!SHAPE|MASK|STYLE|ROUTED|FIXED|COVER|NOSHIELD)|$)", re.S)
PATHS = re.compile(r"\s(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD))\s")
TOKEN = re.compile(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)|VIRTUAL \( \S+ \S+ \)|\( (\S+) (\S+)(?: (\S+))? \)|\+ (?:SHAPE|MASK|STYLE) \S+|MASK \d+|(\S+)")


def plain(name):
    return name.replace("\\", "")


def lef_layers_and_vias(path):
    """Routing and cut layers from Metal1 up, and each via's layers."""
    text = open(path).read()
    layers = []
    for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M):
        if kind in ("ROUTING", "CUT") and (layers or name == "Metal1"):
            layers.append(name)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
        vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    return layers, vias


def def_vias(text):
    section = re.search(r"^VIAS \d+ ;$(.*?)^END VIAS$", text, re.M | re.S)
    vias = {}
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if found:
            vias[name] = list(found.groups())
        else:
            vias[name] = list(dict.fromkeys(re.findall(r"\+ RECT (\S+)", body)))
    return vias


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;$(.*?)^END {section}$", text, re.M | re.S)
    return {plain(name): body for name, body in STATEMENT.findall(found.group(1) if found else "")}


def shapes(body, vias):
    """Shapes of one net as layer -> set of (kind, ...) and wire length by layer."""
    found = defaultdict(set)
    length = defaultdict(int)
    rule = "".join(re.findall(r"\+ NONDEFAULTRULE (\S+)", body))
    for routing in ROUTING.findall(body):
        for path in PATHS.split(routing):
            words = path.split(None, 1)
            if not words:
                continue
            layer, rest = words[0], words[1] if len(words) > 1 else ""
            width = re.match(r"(\d+)\s", rest)
            what = ("wire", width.group(1) if width else rule)
            point = None
            for token in TOKEN.finditer(rest[width.end() if width else 0:]):
                rect, x, y, extension, word = token.group(1, 5, 6, 7, 8)
                if rect:
                    dx1, dy1, dx2, dy2 = map(int, token.group(1, 2, 3, 4))
                    found[layer].add(("patch", point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                elif x:
                    last = point
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last:
                        ends = sorted([last, point])
                        found[layer].add(what + (extension or "",) + ends[0] + ends[1])
                        length[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                elif word in vias:
                    for name in vias[word]:
                        found[name].add(("via", word) + point)
                    layer = vias[word][-1] if layer == vias[word][0] else vias[word][0]
                elif word and word not in ("TAPER",) and not word.startswith("TAPERRULE"):
                    sys.exit(f"cannot read the wiring word {word} in: {path.strip()[:80]}")
    return found, length


def joined(found):
    """Wires of one layer joined where they overlap on one track, as a mask sees them."""
    tracks = defaultdict(list)
    whole = set()
    for shape in found:
        if shape[0] == "wire":
            kind, width, extension, x1, y1, x2, y2 = shape
            if x1 == x2:
                tracks[(kind, width, extension, "x", x1)].append((y1, y2))
            elif y1 == y2:
                tracks[(kind, width, extension, "y", y1)].append((x1, x2))
            else:
                whole.add(shape)
        else:
            whole.add(shape)
    for key, spans in tracks.items():
        spans.sort()
        low, high = spans[0]
        for start, end in spans[1:] + [(None, None)]:
            if start is not None and start <= high:
                high = max(high, end)
                continue
            whole.add(key + (low, high))
            low, high = start, end
    return whole


def design(path, vias):
    text = open(path).read()
    return statements(text, "NETS"), statements(text, "SPECIALNETS"), dict(vias, **def_vias(text))


def main():
    parser = argparse.ArgumentParser(description="Compares the routed DEF of a metal-only change with its start: "
                                     "shapes added and removed on each layer, nets whose wiring changed, kept "
                                     "layers, the router's checks and the changed nets' lengths.")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--start", required=True, help="routed DEF before the change")
    parser.add_argument("--routed", required=True, help="routed DEF after the change")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--released", help="nets whose pins stay but whose wiring the router may move")
    parser.add_argument("--checks", required=True, nargs="+", help="the router's counts, NAME VALUE a line")
    parser.add_argument("--kept", default="Metal1 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2",
                        help="layers that must not change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layers, lef_vias = lef_layers_and_vias(arguments.lef)
    kept = arguments.kept.split()
    changed = {plain(line.strip()) for line in open(arguments.changed) if line.strip()}
    released = {plain(line.strip()) for line in open(arguments.released) if line.strip()} if arguments.released else set()
    start_nets, start_special, start_vias = design(arguments.start, lef_vias)
    routed_nets, routed_special, routed_vias = design(arguments.routed, lef_vias)
    lines, faults = [], []

    # CHECKS
    checks = dict(line.split() for path in arguments.checks for line in open(path) if line.strip())
    for name in ("drc", "antennas", "wiring", "layout_drc", "layout_antennas", "layout_wiring"):
        if name not in checks:
            faults.append(f"the count {name} is missing from {' '.join(arguments.checks)}")
        elif int(checks[name]) != 0:
            faults.append(f"the count {name} is {checks[name]}")
    lines.append("Checks: " + ", ".join(f"{name} {value}" for name, value in checks.items()))

    # UNCHANGED AND SPECIAL NETS
    # Nets whose statements match byte for byte have the same shapes, so
    # only the others are read.
    same_text, same_shapes = defaultdict(int), defaultdict(int)
    differ = {"start": [], "routed": []}
    for kind, before, after, free in (("net", start_nets, routed_nets, changed | released),
                                      ("special net", start_special, routed_special, set())):
        for name in sorted(before.keys() | after.keys()):
            if name not in free and before.get(name) == after.get(name):
                same_text[kind] += 1
                continue
            differ["start"] += [(name, before[name], start_vias)] if name in before else []
            differ["routed"] += [(name, after[name], routed_vias)] if name in after else []
            if name in free:
                continue
            if name not in before or name not in after:
                faults.append(f"{kind} {name} is {'new' if name not in before else 'gone'}")
            elif shapes(before[name], start_vias)[0] == shapes(after[name], routed_vias)[0]:
                same_shapes[kind] += 1
            else:
                faults.append(f"{kind} {name} has other wiring")
    for kind in ("net", "special net"):
        lines.append(f"Other {kind}s: {same_text[kind]} byte for byte as before, {same_shapes[kind]} shape for shape")

    # MASKS OF THE NETS THAT DIFFER
    masks, owners = {}, {}
    for label, bodies in differ.items():
        mask = defaultdict(set)
        for name, body, vias in bodies:
            for layer, found in shapes(body, vias)[0].items():
                mask[layer] |= found
                owners.update({(label, layer, shape): name for shape in found})
        masks[label] = {layer: joined(found) for layer, found in mask.items()}

    lines.append("")
    lines.append("Changed and released nets: wire length in um by layer and vias, before and after")
    totals = [0, 0]
    on_kept = []
    for name in sorted(changed | released):
        if name not in start_nets and name not in routed_nets:
            faults.append(f"changed net {name} is in neither DEF")
        row, sides = [], []
        for side, (nets, vias) in enumerate(((start_nets, start_vias), (routed_nets, routed_vias))):
            found, length = shapes(nets[name], vias) if name in nets else ({}, {})
            cuts = sum(len(found.get(layer, ())) for layer in layers if layer.startswith(("Via", "TopVia")))
            row.append(" ".join(f"{layer} {length[layer] / 1000:.1f}" for layer in layers if length.get(layer))
                       + f", {cuts} vias" if name in nets else "absent")
            totals[side] += sum(length.values()) / 1000
            sides.append({layer: {shape for shape in found[layer] if layer != "Metal1" or shape[0] != "via"}
                          for layer in kept if found.get(layer)})
        lines.append(f"  {name}{' (released)' if name in released else ''}: {row[0]} -> {row[1]}")
        # Metal1 counts its wires and patches here; via pads are listed below.
        if any(sides[0].values()):
            moved = sorted(layer for layer in kept if sides[0].get(layer, set()) != sides[1].get(layer, set()))
            on_kept.append(f"{name} ({', '.join(sorted(layer for layer in sides[0] if sides[0][layer]))}; "
                           + (f"changed on {', '.join(moved)})" if moved else "kept)"))
        new = sorted(layer for layer in kept if sides[1].get(layer, set()) - sides[0].get(layer, set()))
        if new:
            faults.append(f"changed net {name} has new wiring on {', '.join(new)}")
    lines.append(f"  total: {totals[0]:.1f} um -> {totals[1]:.1f} um")
    lines.append("Changed nets with wiring on a kept layer in the start: " + (", ".join(on_kept) or "none"))

    # SHAPES BY LAYER
    lines.append("")
    lines.append("Shapes by layer, start against routed (via pads count on their metal layers)")
    lines.append(f"  {'layer':<10} {'wires added':>11} {'removed':>8} {'vias added':>11} {'removed':>8}")
    pad_lines = []
    for layer in layers:
        before, after = masks["start"].get(layer, set()), masks["routed"].get(layer, set())
        added, removed = after - before, before - after
        counts = [sum(1 for shape in group if (shape[0] == "via") == via) for via in (False, True) for group in (added, removed)]
        lines.append(f"  {layer:<10} {counts[0]:>11} {counts[1]:>8} {counts[2]:>11} {counts[3]:>8}")
        if layer in kept and any(counts[:2] if layer == "Metal1" else counts):
            faults.append(f"kept layer {layer} changed")
        if layer == "Metal1":
            pads = sorted([(shape, "new", owners.get(("routed", layer, shape), "?")) for shape in added if shape[0] == "via"]
                          + [(shape, "gone", owners.get(("start", layer, shape), "?")) for shape in removed if shape[0] == "via"])
            pad_lines = [f"    {what} {shape[1]} at {shape[2] / 1000:g} {shape[3] / 1000:g} ({name})" for shape, what, name in pads]
    if pad_lines:
        lines.append("Metal1 pads of changed vias:")
        lines += pad_lines
        notes = [f"Via1 changed at {len(pad_lines)} places, and with it the Metal1 pads there"]
    else:
        notes = []

    lines.append("")
    lines += [f"NOTE {note}" for note in notes]
    lines += [f"FAIL {fault}" for fault in faults] or ["PASS"]
    report = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as out:
        out.write(report)
    print(report, end="")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
