#!/usr/bin/env python3

import argparse
import re
import sys

from scan_chains import read_netlist

SPARE = "spare_"
HELD_LOW = re.compile(r"sg13g2_(s?dfrbp\w*|tielo)$")   # flops held in reset, and the ties


def read_models(paths):
    """Cell model name to its input and output ports."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*\([^)]*\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
            ports = {"input": [], "output": []}
            for direction, names in re.findall(r"\b(input|output)\b([^;]*);", body):
                ports[direction] += [word for word in re.split(r"[\s,]+", names) if word]
            models[name] = ports
    return models


def main():
    parser = argparse.ArgumentParser(description="Writes a monitor that holds every spare cell of a netlist to its tied state.")
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True, help="Verilog models of the cells")
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist's instance")
    parser.add_argument("--clock", required=True, help="hierarchical name of the clock that paces the first check")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    cells, aliases = read_netlist(options.netlist)
    models = read_models(options.models)
    spares = sorted(name for name in cells if name.startswith(SPARE))
    if not spares:
        print(f"no spare cell in {options.netlist}: no monitor")
        return 0

    # UNUSED OUTPUTS
    # A spare's output drives nothing: its net, the spare's own _out stub,
    # holds that pin alone. Ties are the drivers of their nets.
    uses = {}
    for _cell, pins in cells.values():
        for net in pins.values():
            uses[net] = uses.get(net, 0) + 1
    for net in aliases.values():
        uses[net] = uses.get(net, 0) + 1
    # A spare whose inputs have all left the tie nets and whose output is
    # read is in use: it is logic of the design and is not held. A spare
    # between the two states fails.
    in_use = []
    for name in spares:
        cell, pins = cells[name]
        if cell not in models or cell.endswith("tielo"):
            continue
        tied = [pin for pin in models[cell]["input"] if pins.get(pin, "").startswith(SPARE)]
        read = [pin for pin in models[cell]["output"] if uses.get(pins.get(pin), 0) > 1]
        if not tied and read:
            in_use.append(name)
            continue
        for pin in read:
            print(f"FAIL {name}: output {pin} drives {pins[pin]}, which other pins or ports read", file=sys.stderr)
            return 1
        if len(tied) != len(models[cell]["input"]):
            print(f"FAIL {name}: only {len(tied)} of its inputs are on tie nets", file=sys.stderr)
            return 1
    if in_use:
        print(f"spare monitor: {len(in_use)} spares in use, not held: {' '.join(in_use)}")
    spares = [name for name in spares if name not in in_use]

    # CHECKS
    # Every input must be 0 and every output known, and the outputs of flops
    # and ties 0, from the first clock edge on. A held pin never changes, so
    # any later event on one is a failure.
    checks = []
    for name in spares:
        cell = cells[name][0]
        if cell not in models:
            print(f"FAIL {name}: no model of {cell}", file=sys.stderr)
            return 1
        for pin in models[cell]["input"]:
            checks.append((name, pin, "=== 1'b0", "not low"))
        for pin in models[cell]["output"]:
            if HELD_LOW.match(cell):
                checks.append((name, pin, "=== 1'b0", "not low"))
            else:
                checks.append((name, pin, "!== 1'bx && {path} !== 1'bz", "unknown"))

    lines = [f"// Written by tb/spare_monitor.py from {options.netlist}.",
             "module txp_spare_monitor;", "",
             "  bit started;", "  int failures;", "",
             "  task automatic fail(input string message);",
             "    failures++;",
             "    if (failures <= 20)",
             "      $display(\"[%0.3f ns] spare monitor: FAIL %s\", $realtime, message);",
             "  endtask", "",
             "  initial begin",
             f"    @(posedge {options.clock});",
             "    #0.1;"]
    for name, pin, test, fault in checks:
        path = f"{options.scope}.{name}.{pin}"
        lines.append(f"    if (!({path} {test.format(path=path)})) fail(\"{name}.{pin} {fault}\");")
    lines += [f"    $display(\"spare monitor: {len(spares)} cells, {len(checks)} pins held at their tied values\");",
              "    started = 1'b1;",
              "  end", ""]
    for name, pin, _test, _fault in checks:
        path = f"{options.scope}.{name}.{pin}"
        lines.append(f"  always @({path}) if (started) fail($sformatf(\"{name}.{pin} changed to %b\", {path}));")
    lines += ["", "endmodule", ""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare monitor: {len(spares)} cells, {len(checks)} pins, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
