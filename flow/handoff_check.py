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
                        help="a timing model; several are given from the slowest corner to the fastest")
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
    if len(arguments.liberty) > 1:
        faults += corner_order(arguments.liberty)

    for fault in faults:
        print(fault)
    if faults:
        print("FAIL: the hand-off views disagree as above")
        return 1
    print(f"{len(ports)} ports and {len(lef_supplies)} supply pins agree in the netlist, the abstract "
          f"and the timing models ({len(arguments.liberty)})"
          + (", whose delays fall from corner to corner" if len(arguments.liberty) > 1 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
