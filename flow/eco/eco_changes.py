#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*;", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILLER = re.compile(r"sg13g2_fill_\d+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def plain(name):
    """One spelling for a name: no escapes, no spaces."""
    return re.sub(r"[\s\\]", "", name)


def read_netlist(path):
    """Cells as name -> master, and nets as name -> set of cell/pin."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
    cells = {}
    nets = defaultdict(set)
    for master, name, pins in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        name = plain(name)
        cells[name] = master
        for pin, net in PIN.findall(pins):
            if net and "'" not in net:
                net = plain(net)
                nets[aliases.get(net, net)].add(f"{name}/{pin}")
    return cells, nets


def read_places(path):
    """Place and orientation of every cell of a DEF but the fillers."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if FILLER.match(master):
            continue
        match = PLACE.search(rest)
        places[plain(name)] = match.groups()[1:] if match else None
    return places


def main():
    parser = argparse.ArgumentParser(description="Cells and nets that differ from the routed netlist of release 1.1, "
                                     "and cells of release 1.1 that left their place.")
    parser.add_argument("start", help="netlist of release 1.1")
    parser.add_argument("patched", help="netlist of the ECO")
    parser.add_argument("--out", required=True, help="list of changes, one a line")
    parser.add_argument("--start-def", help="routed DEF of release 1.1")
    parser.add_argument("--def", dest="layout", help="DEF of the ECO, whose cells of release 1.1 must keep their places")
    options = parser.parse_args()

    start_cells, start_nets = read_netlist(options.start)
    cells, nets = read_netlist(options.patched)
    if not start_cells or not cells:
        print("a netlist holds no cell", file=sys.stderr)
        return 1

    lines = []
    lines += [f"new {name}" for name in sorted(set(cells) - set(start_cells))]
    lines += [f"removed {name}" for name in sorted(set(start_cells) - set(cells))]
    lines += [f"resized {name}" for name in sorted(set(cells) & set(start_cells)) if cells[name] != start_cells[name]]
    lines += [f"net {name}" for name in sorted(nets) if nets[name] != start_nets.get(name)]
    if options.start_def and options.layout:
        start_places = read_places(options.start_def)
        places = read_places(options.layout)
        lines += [f"moved {name}" for name in sorted(start_places)
                  if name in cells and places.get(name) != start_places[name]]
    open(options.out, "w").write("\n".join(lines) + "\n")

    counts = defaultdict(int)
    for line in lines:
        counts[line.split()[0]] += 1
    print(", ".join(f"{kind} {counts[kind]}" for kind in ("new", "removed", "resized", "net", "moved")))
    return 1 if counts["moved"] else 0


if __name__ == "__main__":
    sys.exit(main())
