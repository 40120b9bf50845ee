#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys


SPARE = 'spare_'                          # name prefix of spare and tie cells


class Failure(Exception):
    pass


# LIBERTY
def blocks(text, keyword):
    """Yield (name, body) of every 'keyword (name) { ... }' group."""
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            position += 1
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r'\b%s\s*:\s*"?([^";]*)"?\s*;' % name, body)
    return match.group(1).strip() if match else None


def pin_name(expression):
    return re.sub(r"[!'()\s]", '', expression)


def read_liberty(paths):
    """Cell name to {kind, directions, clock, input, output}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        for name, body in blocks(text, 'cell'):
            directions = {}
            functions = {}
            clock_pins = []
            for group in ('pin', 'bus'):
                for pin, pin_body in blocks(body, group):
                    direction = attribute(pin_body, 'direction')
                    if direction:
                        directions[pin] = direction
                    function = attribute(pin_body, 'function')
                    if function:
                        functions[pin] = function.replace(' ', '')
                    if attribute(pin_body, 'clock_gate_clock_pin') == 'true':
                        clock_pins.append(pin)
            cell = {'kind': 'logic', 'directions': directions}
            inputs = [pin for pin, direction in directions.items() if direction == 'input']
            outputs = [pin for pin, direction in directions.items() if direction == 'output']
            if re.search(r'\bmemory\s*\(', body) or attribute(body, 'is_macro_cell') == 'true':
                cell['kind'] = 'macro'
            elif attribute(body, 'clock_gating_integrated_cell'):
                output = [pin for pin, pin_body in blocks(body, 'pin') if attribute(pin_body, 'clock_gate_out_pin') == 'true']
                if len(clock_pins) != 1 or len(output) != 1:
                    raise Failure(f'{name}: clock gate without one clock pin and one output')
                cell.update(kind='gate', input=clock_pins[0], output=output[0])
            elif re.search(r'\bff\s*\(', body):
                cell.update(kind='register', clock=pin_name(attribute(body, 'clocked_on')))
            elif re.search(r'\blatch\s*\(', body):
                cell.update(kind='register', clock=pin_name(attribute(body, 'enable')))
            elif not inputs and len(outputs) == 1 and functions.get(outputs[0]) == '0':
                cell.update(kind='tie low', output=outputs[0])
            elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in functions:
                function = re.sub(r'[()]', '', functions[outputs[0]])
                if function == inputs[0]:
                    cell.update(kind='buffer', input=inputs[0], output=outputs[0])
                elif function in ('!' + inputs[0], inputs[0] + "'"):
                    cell.update(kind='inverter', input=inputs[0], output=outputs[0])
            cells[name] = cell
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|\S")


def tokens(text):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def read_netlist(path):
    """Instances {name: (cell, {pin: net})}, input ports and assigns {lhs: rhs}."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    instances = {}
    inputs = set()
    assigns = {}
    position = 0

    def name_at(index):
        # A name, with a bit select if one follows
        name = words[index].lstrip('\\')
        index += 1
        if index + 2 < len(words) and words[index] == '[' and words[index + 2] == ']':
            name += '[' + words[index + 1] + ']'
            index += 3
        return name, index

    def statement_end(index):
        while words[index] != ';':
            index += 1
        return index + 1

    while position < len(words):
        word = words[position]
        if word in ('module', 'wire', 'output', 'inout', 'endmodule', 'supply0', 'supply1'):
            position = position + 1 if word == 'endmodule' else statement_end(position)
        elif word == 'input':
            end = statement_end(position)
            body = words[position + 1:end - 1]
            if body and body[0] == '[':
                high, low = int(body[1]), int(body[3])
                for name in body[5:]:
                    if name != ',':
                        for bit in range(min(high, low), max(high, low) + 1):
                            inputs.add(f'{name.lstrip(chr(92))}[{bit}]')
            else:
                inputs.update(name.lstrip('\\') for name in body if name != ',')
            position = end
        elif word == 'assign':
            left, index = name_at(position + 1)
            if words[index] == '=' and words[index + 2] == ';':
                assigns[left] = words[index + 1].lstrip('\\')
            elif words[index] == '=':
                right, after = name_at(index + 1)
                if words[after] == ';':
                    assigns[left] = right
            position = statement_end(position)
        else:
            cell = word
            name, index = name_at(position + 1)
            if words[index] != '(':
                raise Failure(f'{path}: cannot read the statement at {cell} {name}')
            connections = {}
            index += 1
            while words[index] != ')':
                if words[index] == ',':
                    index += 1
                    continue
                if words[index] != '.':
                    raise Failure(f'{path}: cannot read the connections of {name}')
                pin = words[index + 1]
                index += 3
                if words[index] == ')':
                    index += 1
                    continue
                if words[index] == '{' or "'" in words[index]:
                    depth = 0
                    while True:
                        if words[index] == '{':
                            depth += 1
                        elif words[index] == '}':
                            depth -= 1
                        index += 1
                        if depth == 0:
                            break
                else:
                    net, index = name_at(index)
                    connections[pin] = net
                if words[index] != ')':
                    raise Failure(f'{path}: cannot read pin {pin} of {name}')
                index += 1
            instances[name] = (cell, connections)
            position = statement_end(index)
    return instances, inputs, assigns


# CLOCK TRACE
def trace(register, pin, net, drivers, instances, cells, inputs, assigns):
    """Clock port and first clock gate seen from a register's clock pin."""
    gate = None
    seen = set()
    while True:
        if net in seen or len(seen) > 1000:
            raise Failure(f'{register}/{pin}: the clock path loops at net {net}')
        seen.add(net)
        if net in assigns:
            net = assigns[net]
            continue
        if net in inputs:
            return net, gate
        if net not in drivers:
            raise Failure(f'{register}/{pin}: net {net} has no driver')
        instance, output = drivers[net]
        cell_name, connections = instances[instance]
        cell = cells[cell_name]
        if cell['kind'] not in ('buffer', 'inverter', 'gate') or output != cell['output']:
            raise Failure(f'{register}/{pin}: the clock comes from {instance} ({cell_name}), '
                          'which is no buffer, inverter or clock gate')
        if cell['kind'] == 'gate' and gate is None:
            gate = instance
        if cell['input'] not in connections:
            raise Failure(f'{register}/{pin}: {instance} ({cell_name}) has no {cell["input"]} connection')
        net = connections[cell['input']]


def unit_names(rtl):
    with open(rtl) as handle:
        text = handle.read()
    names = re.findall(r'^\s*txp_\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(', text, flags=re.M)
    if not names:
        raise Failure(f'{rtl}: no unit instances found')
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--rtl', required=True, help='top RTL module, for the unit instance names')
    parser.add_argument('--out', required=True, help='folder for gated_registers.txt and .csv')
    options = parser.parse_args()

    for path in [options.netlist, options.rtl] + options.liberty:
        if not os.path.isfile(path):
            raise Failure(f'{path} is missing')
    cells = read_liberty(options.liberty)
    instances, inputs, assigns = read_netlist(options.netlist)
    units = unit_names(options.rtl)

    # Drivers of every net
    drivers = {}
    for name, (cell_name, connections) in instances.items():
        if cell_name not in cells:
            raise Failure(f'{name}: cell {cell_name} is in no Liberty file given')
        directions = cells[cell_name]['directions']
        for pin, net in connections.items():
            if pin not in directions:
                raise Failure(f'{name}: {cell_name} has no pin {pin}')
            if directions[pin] == 'output':
                drivers[net] = (name, pin)

    # SPARES
    # A spare register whose clock is tied low in its own cluster is held,
    # every other input must be tied there too, and its output may drive
    # nothing: its net, such as the spare's own _out stub, holds its pin
    # alone. One with a live clock is in use, is counted with its unit and
    # may have no input left on a tie.
    uses = {}
    for _cell_name, connections in instances.values():
        for net in connections.values():
            uses[net] = uses.get(net, 0) + 1
    for net in inputs:
        uses[net] = uses.get(net, 0) + 1
    for source in assigns.values():
        uses[source] = uses.get(source, 0) + 1
    spare_ties = {}
    for name, (cell_name, connections) in instances.items():
        if name.startswith(SPARE) and cells[cell_name]['kind'] == 'tie low' and cells[cell_name]['output'] in connections:
            spare_ties[connections[cells[cell_name]['output']]] = name
    held = set()
    for name, (cell_name, connections) in sorted(instances.items()):
        cell = cells[cell_name]
        if not name.startswith(SPARE) or cell['kind'] != 'register':
            continue
        cluster = '_'.join(name.split('_')[:2]) + '_'
        pins = [pin for pin, direction in cell['directions'].items() if direction == 'input']
        tied = [pin for pin in pins if spare_ties.get(connections.get(pin), '').startswith(cluster)]
        if cell['clock'] in tied and len(tied) < len(pins):
            raise Failure(f'spare {name}: clock tied low but {", ".join(sorted(set(pins) - set(tied)))} not tied in its cluster')
        if cell['clock'] not in tied and tied:
            raise Failure(f'spare {name}: clock {connections.get(cell["clock"], "unconnected")} is live but '
                          f'{", ".join(tied)} still tied')
        if cell['clock'] in tied:
            read = [connections[pin] for pin, direction in cell['directions'].items()
                    if direction == 'output' and pin in connections and uses.get(connections[pin], 0) > 1]
            if read:
                raise Failure(f'spare {name}: held, but its output {read[0]} is read')
            held.add(name)

    # Registers by unit
    rows = {unit: {'registers': 0, 'gated': 0, 'gates': set(), 'clocks': set()} for unit in units + ['top level']}
    for name, (cell_name, connections) in sorted(instances.items()):
        cell = cells[cell_name]
        if cell['kind'] != 'register' or name in held:
            continue
        if cell['clock'] not in connections:
            raise Failure(f'{name}: clock pin {cell["clock"]} of {cell_name} is unconnected')
        port, gate = trace(name, cell['clock'], connections[cell['clock']], drivers, instances, cells, inputs, assigns)
        first = name.split('.', 1)[0]
        row = rows[first if first in units and '.' in name else 'top level']
        row['registers'] += 1
        row['clocks'].add(port)
        if gate:
            row['gated'] += 1
            row['gates'].add(gate)

    # Report
    os.makedirs(options.out, exist_ok=True)
    header = ['unit', 'registers', 'gated', 'share', 'clock gates', 'clocks']
    table = []
    total = {'registers': 0, 'gated': 0, 'gates': set(), 'clocks': set()}
    for unit, row in rows.items():
        for key in total:
            total[key] = total[key] + row[key] if key in ('registers', 'gated') else total[key] | row[key]
        table.append((unit, row))
    table.append(('total', total))
    lines = [f'Netlist: {options.netlist}', '',
             f'{header[0]:<13} {header[1]:>9} {header[2]:>7} {header[3]:>7} {header[4]:>11}  {header[5]}']
    with open(os.path.join(options.out, 'gated_registers.csv'), 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        for unit, row in table:
            share = 100.0 * row['gated'] / row['registers'] if row['registers'] else 0.0
            clocks = ' '.join(sorted(row['clocks']))
            writer.writerow([unit, row['registers'], row['gated'], f'{share:.1f}', len(row['gates']), clocks])
            lines.append(f'{unit:<13} {row["registers"]:>9} {row["gated"]:>7} {share:>6.1f}% {len(row["gates"]):>11}  {clocks}')
    if held:
        lines += ['', f'Spare registers held in reset with every input tied low in their cluster, left out above: {len(held)}']
    text = '\n'.join(lines) + '\n'
    with open(os.path.join(options.out, 'gated_registers.txt'), 'w') as handle:
        handle.write(text)
    print(text, end='')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'FAIL {failure}', file=sys.stderr)
        sys.exit(1)
