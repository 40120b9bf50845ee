#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
from netlist import Failure, read_liberty  # noqa: E402


def read_plan(path):
    plan = {'net': [], 'instance': [], 'disconnect': [], 'connect': [], 'port': [], 'remove': [], 'drop': []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in plan:
            raise Failure(f'{path}:{number}: plan line not understood: {line.strip()}')
        plan[words[0]].append(tuple(words[1:]))
    return plan


def verilog_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def sum_of_products(table, inputs):
    products = []
    for row in range(1 << len(inputs)):
        if table >> row & 1:
            literals = [name if row >> position & 1 else f'~{name}' for position, name in enumerate(inputs)]
            products.append('(' + ' & '.join(literals) + ')')
    return ' | '.join(products) if products else "1'b0"


def main():
    parser = argparse.ArgumentParser(description='Maps the new logic of a cone-copy plan onto the spare masters.')
    parser.add_argument('plan', help='plan of the cone copy')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--master', action='append', required=True, help='a spare master that the logic may use')
    parser.add_argument('--synth', required=True, help='command: SYNTH CONE.v LIBERTY OUT.v ALLOWED_MASTER...')
    parser.add_argument('--prefix', default='metal_')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    plan = read_plan(options.plan)
    os.makedirs(options.out, exist_ok=True)

    # NEW LOGIC
    logic = {name: master for name, master in plan['instance'] if cells[master]['kind'] != 'state'}
    registers = {name: master for name, master in plan['instance'] if name not in logic}
    pins = {}
    for instance, pin, net in plan['connect']:
        pins.setdefault(instance, {})[pin] = net
    driven = {}
    read = {}
    for name in logic:
        cell = cells[logic[name]]
        for pin, net in pins.get(name, {}).items():
            if pin in cell['outputs']:
                driven[net] = name
            else:
                read.setdefault(net, set()).add(name)
    outside_loads = set()
    for instance, pin, net in plan['connect']:
        if instance not in logic:
            outside_loads.add(net)
    for _, net in plan['port']:
        outside_loads.add(net)
    cone_inputs = sorted(net for net in read if net not in driven)
    cone_outputs = sorted(net for net in driven if net in outside_loads)
    if not cone_outputs and logic:
        raise Failure('the new logic drives nothing outside itself')

    # CONE MODULE
    ports = {net: f'i{index}' for index, net in enumerate(cone_inputs)}
    ports.update({net: f'o{index}' for index, net in enumerate(cone_outputs)})
    wires = {net: f'w{index}' for index, net in enumerate(sorted(driven)) if net not in ports}
    local = {**ports, **wires}
    lines = ['module cone(' + ', '.join(ports[net] for net in cone_inputs + cone_outputs) + ');']
    lines += [f'  input {ports[net]};' for net in cone_inputs]
    lines += [f'  output {ports[net]};' for net in cone_outputs]
    lines += [f'  wire {name};' for name in wires.values()]
    for name in sorted(logic):
        cell = cells[logic[name]]
        connected = pins.get(name, {})
        missing = [pin for pin in cell['inputs'] + cell['outputs'] if pin not in connected]
        if missing:
            raise Failure(f'{name} ({logic[name]}) has no net on {", ".join(missing)}')
        for output in cell['outputs']:
            terms = [local[connected[pin]] for pin in cell['inputs']]
            lines.append(f'  assign {local[connected[output]]} = {sum_of_products(cell["tables"][output], terms)};')
    lines.append('endmodule')
    cone_file = os.path.join(options.out, 'cone.v')
    with open(cone_file, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # MAPPING
    mapped_file = os.path.join(options.out, 'cone_mapped.v')
    result = subprocess.run(options.synth.split() + [cone_file, options.liberty[0], mapped_file] + options.master,
                            capture_output=True, text=True)
    with open(os.path.join(options.out, 'remap.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(mapped_file):
        raise Failure(f'mapping onto the spare masters failed (exit {result.returncode}), see remap.log')
    port_net = {name: net for net, name in ports.items()}
    mapped = []
    assigns = []
    text = re.sub(r'/\*.*?\*/', '', open(mapped_file).read(), flags=re.S)
    for master, instance, body in re.findall(r'\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, flags=re.S):
        if master not in options.master:
            raise Failure(f'the mapped cone uses {master}, which is no spare master')
        connections = dict(re.findall(r'\.(\w+)\(\s*([^)\s]+)\s*\)', body))
        mapped.append((instance, master, connections))
    for left, right in re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', text):
        assigns.append((left, right))
    if assigns:
        raise Failure('the mapped cone joins nets by assignment: ' + ', '.join(f'{a} = {b}' for a, b in assigns))

    # REMAPPED PLAN
    names = {}
    new_nets = []
    for index, (instance, _, _) in enumerate(mapped):
        names[instance] = f'{options.prefix}{index}'

    def net_of(local_name):
        if local_name in port_net:
            return port_net[local_name]
        if local_name not in names:
            names[local_name] = f'{options.prefix}{len(names)}_net'
            new_nets.append(names[local_name])
        return names[local_name]

    removed_nets = set(driven) - set(cone_outputs)
    with open(os.path.join(options.out, 'plan.txt'), 'w') as handle:
        for (net,) in plan['net']:
            if net not in removed_nets:
                handle.write(f'net {net}\n')
        connections = []
        for instance, master, pins_of in mapped:
            for pin, local_name in pins_of.items():
                connections.append((names[instance], pin, net_of(local_name)))
        for net in new_nets:
            handle.write(f'net {net}\n')
        for name, master in registers.items():
            handle.write(f'instance {name} {master}\n')
        for instance, master, _ in mapped:
            handle.write(f'instance {names[instance]} {master}\n')
        for instance, pin in plan['disconnect']:
            handle.write(f'disconnect {instance} {pin}\n')
        for instance, pin, net in plan['connect']:
            if instance not in logic:
                handle.write(f'connect {instance} {pin} {net}\n')
        for instance, pin, net in connections:
            handle.write(f'connect {instance} {pin} {net}\n')
        for port, net in plan['port']:
            handle.write(f'port {port} {net}\n')
    counts = {}
    for _, master, _ in mapped:
        counts[master] = counts.get(master, 0) + 1
    with open(os.path.join(options.out, 'remap.txt'), 'w') as handle:
        handle.write(f'{"cells of the cone copy":<32} {len(logic)}\n')
        handle.write(f'{"cells on spare masters":<32} {len(mapped)}\n')
        for master in sorted(counts):
            handle.write(f'  {master:<30} {counts[master]}\n')
        handle.write(f'{"registers":<32} {len(registers)}\n')
    print(open(os.path.join(options.out, 'remap.txt')).read(), end='')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Failure as failure:
        print(f'remap: FAIL, {failure}', file=sys.stderr)
        sys.exit(1)
