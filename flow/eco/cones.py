#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

from netlist import Failure, Netlist, Signatures, read_liberty


# CHANGED ENDPOINTS
def prove_equal(signatures, pairs, work, prover):
    """Indices of the pairs (a, b, inverted) that the equivalence checker
    proves equal, or complementary where inverted is set. Each pair is one
    output of a miter, high where the pair differs. The checker names the
    outputs it finds a witness for; those pairs are dropped and the rest is
    checked again, until a check proves every output left constant 0."""
    if not pairs:
        return set()
    names = {}
    inputs = []
    body = []
    for old, new, _ in pairs:
        for start in (old, new):
            stack = [start]
            while stack:
                number = stack[-1]
                if number in names:
                    stack.pop()
                    continue
                term = signatures.terms[number]
                children = term[2:] if term[0] == 'gate' else term[1:2] if term[0] == 'not' else ()
                waiting = [child for child in children if child not in names]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                name = f'n{number}'
                names[number] = name
                if term[0] == 'constant':
                    body.append(f"  assign {name} = 1'b{1 if term[1] else 0};")
                elif term[0] == 'not':
                    body.append(f'  assign {name} = ~{names[children[0]]};')
                elif term[0] == 'gate':
                    count, table = term[1]
                    products = []
                    for row in range(1 << count):
                        if table >> row & 1:
                            literals = [names[child] if row >> position & 1 else f'~{names[child]}'
                                        for position, child in enumerate(children)]
                            products.append('(' + ' & '.join(literals) + ')')
                    value = ' | '.join(products) if products else "1'b0"
                    body.append(f'  assign {name} = {value};')
                else:
                    inputs.append(name)
    compare = {}
    for index, (old, new, inverted) in enumerate(pairs):
        operator = '~^' if inverted else '^'
        compare[f'x{index}'] = f'  assign x{index} = {names[old]} {operator} {names[new]};'
    folder = os.path.join(work, 'pairs')
    os.makedirs(os.path.join(folder, 'inputs'), exist_ok=True)
    open_outputs = sorted(compare, key=lambda output: int(output[1:]))
    while open_outputs:
        ports = inputs + open_outputs
        head = ['module miter(' + ', '.join(ports) + ');'] + [f'  input {name};' for name in inputs] \
            + [f'  output {name};' for name in open_outputs]
        wires = [f'  wire {name};' for name in names.values() if name not in inputs]
        with open(os.path.join(folder, 'inputs', 'miter.v'), 'w') as handle:
            handle.write('\n'.join(head + wires + body + [compare[name] for name in open_outputs] + ['endmodule']) + '\n')
        with open(os.path.join(folder, 'inputs', 'zero.v'), 'w') as handle:
            handle.write('\n'.join(head + [f"  assign {name} = 1'b0;" for name in open_outputs] + ['endmodule']) + '\n')
        result = subprocess.run([prover, folder], capture_output=True, text=True)
        if result.returncode == 0:
            break
        differ_file = os.path.join(folder, 'differ.txt')
        if result.returncode != 1 or not os.path.isfile(differ_file):
            raise Failure(f'the pair proof ended with exit {result.returncode}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}')
        differ = set(open(differ_file).read().split())
        if not differ & set(open_outputs):
            raise Failure('the pair proof named no open output as differing')
        open_outputs = [name for name in open_outputs if name not in differ]
    return {int(name[1:]) for name in open_outputs}


# PATCH
class Patch:
    """Edits that bring the layout's netlist to the new netlist's function."""

    def __init__(self, new, layout, signatures, prefix):
        self.new = new
        self.layout = layout
        self.signatures = signatures
        self.prefix = prefix
        self.new_signature = signatures.of(new)
        self.layout_signature = signatures.of(layout)
        self.cells = layout.cells
        self.instances = []          # (name, cell)
        self.nets = []
        self.connections = []        # (instance, pin, net)
        self.disconnections = []     # (instance, pin)
        self.port_connections = []   # (port, net)
        self.made = {}               # signature: layout net
        self.count = 0
        self.roots = self.index_roots(layout, self.layout_signature)
        self.new_roots = self.index_roots(new, self.new_signature)
        self.equal = {}              # signature: (layout signature, inverted)
        self.tie_cells = {}
        inverters = {}
        for instance, (cell_name, _) in new.instances.items():
            cell = new.cells[cell_name]
            if cell['kind'] == 'tie':
                self.tie_cells.setdefault(cell['value'], cell_name)
            elif cell['kind'] == 'inverter':
                inverters[cell_name] = inverters.get(cell_name, 0) + 1
        self.inverter = max(sorted(inverters), key=inverters.get) if inverters else None

    def match(self, starts, work, prover):
        """Layout nets of the same function as a net of the new cones, or of
        the opposite one, where the structure differs. Random simulation
        proposes the pairs and the equivalence checker proves them."""
        terms = self.signatures.terms
        wanted = []
        seen = set()
        stack = list(starts)
        while stack:
            number = stack.pop()
            if number in seen or number in self.roots:
                continue
            seen.add(number)
            term = terms[number]
            if term[0] in ('gate', 'not'):
                wanted.append(number)
                stack.extend(term[2:] if term[0] == 'gate' else term[1:2])
        width = 512
        mask = (1 << width) - 1
        values = self.signatures.simulate(width, 1)
        by_value = {}
        for signature in sorted(self.roots):
            by_value.setdefault(values[signature], signature)
        pairs = []
        for number in wanted:
            if values[number] in by_value:
                pairs.append((by_value[values[number]], number, False))
            elif self.inverter and mask & ~values[number] in by_value:
                pairs.append((by_value[mask & ~values[number]], number, True))
        proved = prove_equal(self.signatures, pairs, work, prover)
        self.equal = {pairs[index][1]: (pairs[index][0], pairs[index][2]) for index in sorted(proved)}
        return len(wanted), len(pairs), len(proved)

    def real(self, netlist, signature, net):
        """True where the net's driver makes the signature itself, not a
        buffer or the second of two inverters."""
        instance, _ = netlist.driver.get(net, (None, None))
        if instance is None:
            return True
        cell = netlist.cells[netlist.instances[instance][0]]
        if cell['kind'] == 'buffer':
            return False
        if cell['kind'] == 'inverter':
            return self.signatures.terms[signature][0] == 'not'
        return True

    def index_roots(self, netlist, signature_of):
        roots = {}
        for net, signature in signature_of.items():
            if signature not in roots and self.real(netlist, signature, net):
                roots[signature] = net
        # A port's own buffer stands for the port, so that new loads keep
        # to the timing of its existing ones.
        for signature, net in list(roots.items()):
            if self.signatures.terms[signature][0] == 'port':
                buffers = [instance for instance, _ in netlist.loads.get(net, [])
                           if instance is not None and netlist.kind(instance) == 'buffer']
                if len(buffers) == 1:
                    cell_name, pins = netlist.instances[buffers[0]]
                    roots[signature] = pins[netlist.cells[cell_name]['outputs'][0]]
        return roots

    def name(self):
        self.count += 1
        return f'{self.prefix}{self.count}'

    def new_net(self, name=None):
        name = name or self.name() + '_net'
        if name in self.layout.driver or name in self.layout.loads or name in self.nets:
            raise Failure(f'net {name} exists in the layout already')
        self.nets.append(name)
        return name

    def new_instance(self, cell_name, name=None):
        name = name or self.name()
        if name in self.layout.instances:
            raise Failure(f'instance {name} exists in the layout already')
        self.instances.append((name, cell_name))
        return name

    def constant(self, value):
        if value not in self.tie_cells:
            raise Failure(f'the new netlist has no tie cell for {value}')
        cell_name = self.tie_cells[value]
        instance = self.new_instance(cell_name)
        net = self.new_net()
        self.connections.append((instance, self.cells[cell_name]['outputs'][0], net))
        return net

    def net_for(self, signature):
        """A layout net with the signature, reused where the layout has one,
        else built from the new netlist's gates."""
        term = self.signatures.terms[signature]
        if term[0] == 'constant':
            return self.constant(term[1])
        if signature in self.made:
            return self.made[signature]
        if signature in self.roots:
            return self.roots[signature]
        if signature in self.equal:
            source, inverted = self.equal[signature]
            net = self.roots[source]
            if inverted:
                cell = self.cells[self.inverter]
                made = self.new_instance(self.inverter)
                output = self.new_net()
                self.connections.append((made, cell['inputs'][0], net))
                self.connections.append((made, cell['outputs'][0], output))
                net = output
            self.made[signature] = net
            return net
        if term[0] in ('leaf', 'port', 'undriven', 'open'):
            raise Failure(f'the layout has no {term[0]} {term[1:]}')
        source = self.new_roots.get(signature)
        if source is None:
            raise Failure(f'signature {signature} has no driver in the new netlist')
        instance, pin = self.new.driver[source]
        cell_name, pins = self.new.instances[instance]
        cell = self.new.cells[cell_name]
        made = self.new_instance(cell_name)
        net = self.new_net()
        self.connections.append((made, pin, net))
        self.made[signature] = net
        for input_pin in cell['inputs']:
            self.connections.append((made, input_pin, self.net_for(self.new_signature[pins[input_pin]])))
        return net

    def add_registers(self, names):
        """New state cells of the new netlist, under their own names. A plain
        flop becomes its scan twin, with the scan input on its own output
        and the scan enable on scan_en until the chains are stitched."""
        added = {}
        for name in names:
            instance = self.new.registers.get(name, name)
            cell_name, pins = self.new.instances[instance]
            scan_cell = re.sub(r'^sg13g2_dfrbpq_(\d+)$', r'sg13g2_sdfrbpq_\1', cell_name)
            if scan_cell not in self.cells:
                raise Failure(f'{instance}: no scan twin of {cell_name}')
            made = self.new_instance(scan_cell, instance)
            added[name] = made
            for pin in self.new.cells[cell_name]['outputs']:
                if pin in pins:
                    net = self.new_net(pins[pin])
                    self.connections.append((made, pin, net))
                    self.made[self.new_signature[pins[pin]]] = net
            if scan_cell != cell_name:
                scan_enable = self.signatures.intern(('port', 'scan_en'))
                self.connections.append((made, 'SCE', self.net_for(scan_enable)))
                self.connections.append((made, 'SCD', pins['Q']))
        return added

    def connect(self, instance, pin, signature, current):
        if signature is not None and current is not None and self.layout_signature.get(current) == signature:
            return False
        if current is not None:
            self.disconnections.append((instance, pin))
        if signature is not None:
            self.connections.append((instance, pin, self.net_for(signature)))
        return True

    def sweep(self):
        """Gates left without a load, repeatedly, buffers and ties included,
        and the nets that they drove."""
        loads = {net: {(instance, pin) for instance, pin in pins} for net, pins in self.layout.loads.items()}
        pin_nets = {}
        for instance, (_, pins) in self.layout.instances.items():
            for pin, net in pins.items():
                pin_nets[(instance, pin)] = net
        touched = set()
        for instance, pin in self.disconnections:
            net = pin_nets.get((instance, pin))
            if net is not None:
                loads[net].discard((instance, pin))
                touched.add(net)
        for port, net in self.port_connections:
            old_net = self.layout.net(port)
            loads[old_net].discard((None, port))
            touched.add(old_net)
            loads.setdefault(net, set()).add((None, port))
        for instance, pin, net in self.connections:
            loads.setdefault(net, set()).add((instance, pin))
        made = dict(self.instances)

        def kind(instance):
            if instance in made:
                return self.cells[made[instance]]['kind']
            return self.layout.kind(instance)

        removed = []
        dead_nets = []
        pending = list(touched)
        while pending:
            net = pending.pop()
            if any(instance is None or kind(instance) != 'physical'
                   for instance, _ in loads.get(net, ()) if instance not in removed):
                continue
            instance, _ = self.layout.driver.get(net, (None, None))
            if instance is None or self.layout.kind(instance) not in ('logic', 'buffer', 'inverter', 'tie'):
                continue
            cell_name, pins = self.layout.instances[instance]
            outputs = [pins[pin] for pin in self.cells[cell_name]['outputs'] if pin in pins]
            if any(any(load_instance is None or kind(load_instance) != 'physical'
                       for load_instance, _ in loads.get(output, ())) for output in outputs):
                continue
            removed.append(instance)
            for output in outputs:
                dead_nets.append(output)
                for load_instance, _ in loads.get(output, ()):
                    removed.append(load_instance)
            for pin in self.cells[cell_name]['inputs']:
                if pin in pins:
                    loads[pins[pin]].discard((instance, pin))
                    pending.append(pins[pin])
        self.removed = list(dict.fromkeys(removed))
        self.dead_nets = list(dict.fromkeys(dead_nets))
        return self.removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of release 1.1 from synthesis')
    parser.add_argument('--new', required=True, help='netlist of the patched RTL from synthesis')
    parser.add_argument('--layout', required=True, help='netlist written from the routed database')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--skip-port', action='append', default=[], help='output ports that are not compared')
    parser.add_argument('--prefix', default='eco_', help='start of every new gate and net name')
    parser.add_argument('--prover', required=True, help='command that proves the pairs of a miter in a work folder')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    for path in [options.old, options.new, options.layout] + options.liberty:
        if not os.path.isfile(path):
            raise Failure(f'{path} is missing')
    os.makedirs(options.out, exist_ok=True)
    cells = read_liberty(options.liberty)
    old = Netlist(options.old, cells)
    new = Netlist(options.new, cells)
    layout = Netlist(options.layout, cells)
    signatures = Signatures()
    old_signature = signatures.of(old)
    new_signature = signatures.of(new)

    # ENDPOINTS
    old_points = old.endpoints(options.skip_port)
    new_points = new.endpoints(options.skip_port)
    gone = sorted(str(point) for point in old_points if point not in new_points)
    if gone:
        raise Failure(f'{len(gone)} endpoints of release 1.1 are not in the new netlist: {gone[:10]}')
    added = [point for point in new_points if point not in old_points]
    differ = []
    for point, net in new_points.items():
        if point in old_points:
            old_net = old_points[point]
            if (net is None) != (old_net is None):
                differ.append((point, None, None))
            elif net is not None and old_signature[old_net] != new_signature[net]:
                differ.append((point, old_signature[old_net], new_signature[net]))
    structural = len(differ)
    unsure = [point for point, old_value, _ in differ if old_value is None]
    compared = [entry for entry in differ if entry[1] is not None]
    equal = prove_equal(signatures, [(old_value, new_value, False) for _, old_value, new_value in compared],
                        options.out, options.prover)
    changed = unsure + [compared[index][0] for index in range(len(compared)) if index not in equal]
    for key, pin in changed:
        if key in new.registers and pin in cells[new.instances[new.registers[key]][0]]['clocks']:
            raise Failure(f'the clock of register {key} changed, which the clock trees do not follow')

    # PATCH
    patch = Patch(new, layout, signatures, options.prefix)
    new_state = sorted({key for key, _ in added if key is not None})
    for key in new_state:
        if key in layout.registers or key in layout.instances:
            raise Failure(f'new register {key} is in the layout already')
    made = patch.add_registers(new_state)
    starts = [new_signature[new_points[point]] for point in changed + added if new_points[point] is not None]
    wanted, proposed, proved = patch.match(starts, options.out, options.prover)
    rewired = 0
    for point in sorted(changed + added, key=str):
        key, pin = point
        net = new_points[point]
        signature = new_signature[net] if net is not None else None
        if key is None:
            if signature is None:
                raise Failure(f'output port {pin} is undriven in the new netlist')
            if patch.layout_signature.get(layout.net(pin)) != signature:
                patch.port_connections.append((pin, patch.net_for(signature)))
                rewired += 1
            continue
        if key in made:
            instance = made[key]
            current = None
        else:
            instance = layout.registers.get(key, key)
            if instance not in layout.instances:
                raise Failure(f'endpoint {key} is not in the layout')
            current = layout.instances[instance][1].get(pin)
        if patch.connect(instance, pin, signature, current):
            rewired += 1
    removed = patch.sweep()

    # HAND-OVER
    with open(os.path.join(options.out, 'plan.txt'), 'w') as handle:
        for net in patch.nets:
            handle.write(f'net {net}\n')
        for instance, cell_name in patch.instances:
            handle.write(f'instance {instance} {cell_name}\n')
        for instance, pin in patch.disconnections:
            handle.write(f'disconnect {instance} {pin}\n')
        for instance, pin, net in patch.connections:
            handle.write(f'connect {instance} {pin} {net}\n')
        for port, net in patch.port_connections:
            handle.write(f'port {port} {net}\n')
        for instance in removed:
            handle.write(f'remove {instance}\n')
        for net in patch.dead_nets:
            handle.write(f'drop {net}\n')
    changed_nets = set(patch.nets)
    for instance, pin in patch.disconnections:
        changed_nets.add(layout.instances[instance][1][pin])
    for _, _, net in patch.connections:
        changed_nets.add(net)
    for port, net in patch.port_connections:
        changed_nets.update((net, layout.net(port)))
    for instance in removed:
        changed_nets.update(layout.instances[instance][1].values())
    changed_nets -= set(patch.dead_nets)
    with open(os.path.join(options.out, 'changed_nets.txt'), 'w') as handle:
        handle.writelines(f'{net}\n' for net in sorted(changed_nets))
    with open(os.path.join(options.out, 'changed_endpoints.txt'), 'w') as handle:
        handle.writelines(f'{key or "port"} {pin}\n' for key, pin in sorted(changed + added, key=str))

    kinds = {}
    for _, cell_name in patch.instances:
        kind = 'flops' if cells[cell_name].get('register') else cells[cell_name]['kind']
        kinds[kind] = kinds.get(kind, 0) + 1
    lines = [
        f'Old netlist     {options.old}',
        f'New netlist     {options.new}',
        f'Layout netlist  {options.layout}',
        '',
        f'{"endpoints of the new netlist":<44} {len(new_points)}',
        f'{"  new":<44} {len(added)}',
        f'{"  other structure":<44} {structural}',
        f'{"  other function":<44} {len(changed)}',
        f'{"new registers":<44} {len(new_state)}',
        f'{"new cone nets not in the layout by structure":<44} {wanted}',
        f'{"  of the same function in the layout":<44} {proved} ({proposed} proposed)',
        f'{"endpoints rewired":<44} {rewired}',
        f'{"cells added":<44} {len(patch.instances)}',
    ] + [f'{"  " + kind:<44} {count}' for kind, count in sorted(kinds.items())] + [
        f'{"cells removed":<44} {len(removed)}',
        f'{"nets added":<44} {len(patch.nets)}',
        f'{"nets removed":<44} {len(patch.dead_nets)}',
        f'{"nets changed (added and rewired)":<44} {len(changed_nets)}',
    ]
    with open(os.path.join(options.out, 'cones.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'cones: {failure}', file=sys.stderr)
        sys.exit(1)
