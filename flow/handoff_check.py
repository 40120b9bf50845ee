#!/usr/bin/env python3
import argparse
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
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    ports = netlist_ports(arguments.netlist, arguments.top)
    if not ports:
        sys.exit(f"{arguments.netlist}: module {arguments.top} has no ports")
    lef_signals, lef_supplies = lef_pins(arguments.lef, arguments.top)
    faults = compare(arguments.netlist, ports, arguments.lef, lef_signals, "pin")
    if not lef_supplies:
        faults.append(f"{arguments.lef}: no supply pins")
    for path in arguments.liberty:
        signals, supplies = liberty_pins(path, arguments.top)
        faults += compare(arguments.netlist, ports, path, signals, "pin")
        faults += compare(arguments.lef, lef_supplies, path, supplies, "supply pin")

    for fault in faults:
        print(fault)
    if faults:
        print("FAIL: the hand-off views disagree on the pins above")
        return 1
    print(f"{len(ports)} ports and {len(lef_supplies)} supply pins agree in the netlist, the abstract "
          f"and the timing models ({len(arguments.liberty)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
