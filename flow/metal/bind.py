#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco'))
from netlist import Failure  # noqa: E402

FANOUT_LIMIT = 8
KEPT_LAYERS = ('Metal1', 'Via4', 'Metal5', 'TopVia1', 'TopMetal1')
FLOP = re.compile(r'^sg13g2_s?dfrbpq_')
TREE_CELL = re.compile(r'^sg13g2_(buf|inv)_')
SPECIAL_PINS = ('CLK', 'SCE', 'SCD', 'RESET_B')


class Layout:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.driver = {}
        self.ports = {}
        for line in open(path):
            words = line.replace('\\', '').split()
            if words[0] == 'inst':
                self.cells[words[1]] = (words[2], float(words[3]), float(words[4]))
                self.pins[words[1]] = {}
            elif words[0] == 'pin':
                instance, pin, net, direction = words[1:5]
                self.pins[instance][pin] = net
                if direction == 'OUTPUT':
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
            elif words[0] == 'port':
                self.ports[words[1]] = words[2]
                if words[3] == 'INPUT':
                    self.driver[words[2]] = ('port', words[1])
                else:
                    self.loads.setdefault(words[2], []).append(('port', words[1]))

    def master(self, instance):
        return self.cells[instance][0]

    def place(self, instance):
        return self.cells[instance][1:]

    def root(self, net, through_gates=False):
        """Source of a net through buffers and inverters (and clock gates if
        asked), with the parity of the inverters passed."""
        parity = 0
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == 'port':
                return net, parity
            instance = source[0]
            master = self.master(instance)
            if TREE_CELL.match(master):
                parity ^= master.startswith('sg13g2_inv_')
                net = self.pins[instance]['A']
            elif through_gates and master.startswith('sg13g2_slgcp_'):
                net = self.pins[instance]['CLK']
            else:
                return net, parity
        raise Failure(f'net {net} has a buffer loop')


def read_kept_wiring(path):
    """Nets of the DEF with wires or vias on a kept layer."""
    kept = {}
    inside = False
    net = None
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END NETS'):
            break
        match = re.match(r'\s*- (\S+)', line)
        if match:
            net = match.group(1).replace('\\', '')
            continue
        for segment in re.split(r'\b(?:ROUTED|NEW)\b', line)[1:]:
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r'\(([^)]*)\)', segment)
            rest = [word for word in re.sub(r'\([^)]*\)', ' ', segment).split()[1:] if not word.isdigit()]
            layers = set()
            if layer != 'Metal1' or len(points) >= 2 or 'RECT' in rest:
                layers.add(layer)
            for word in rest:
                via = re.match(r'(?i)(via\d|topvia\d)', word)
                if via:
                    layers.add({'via1': 'Via1', 'via2': 'Via2', 'via3': 'Via3', 'via4': 'Via4',
                                'topvia1': 'TopVia1'}.get(via.group(1).lower(), via.group(1)))
            hit = layers & set(KEPT_LAYERS)
            if hit:
                kept.setdefault(net, set()).update(hit)
    return kept


def read_plan(path):
    plan = {'net': [], 'instance': [], 'disconnect': [], 'connect': [], 'port': []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in plan:
            raise Failure(f'{path}:{number}: a metal-only plan takes no "{words[0]}" line')
        plan[words[0]].append(tuple(words[1:]))
    return plan


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description='Binds the new cells of a plan to free spare cells.')
    parser.add_argument('plan', help='plan on spare masters')
    parser.add_argument('--layout', required=True, help='dump of the start layout')
    parser.add_argument('--def', dest='definition', required=True, help='DEF of the start layout')
    parser.add_argument('--clock', default='pix_clk', help='clock port of the chains that new flops join')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    layout = Layout(options.layout)
    kept = read_kept_wiring(options.definition)
    plan = read_plan(options.plan)
    os.makedirs(options.out, exist_ok=True)

    # FREE SPARES
    spares = {}
    for instance, (master, _, _) in layout.cells.items():
        if not instance.startswith('spare_') or master.startswith('sg13g2_tie'):
            continue
        pins = layout.pins[instance]
        inputs_tied = all(net.startswith('spare_') for pin, net in pins.items()
                          if (instance, pin) in layout.loads.get(net, []))
        outputs_free = all(not layout.loads.get(net) for pin, net in pins.items() if layout.driver.get(net) == (instance, pin))
        if inputs_tied and outputs_free:
            spares.setdefault(master, []).append(instance)

    # NETS OF EACH NEW CELL
    new_cells = dict(plan['instance'])
    disconnected = set(plan['disconnect'])
    cell_nets = {name: {} for name in new_cells}
    for instance, pin, net in plan['connect']:
        if instance in new_cells:
            cell_nets[instance][pin] = net
    anchors = {}
    for net, entries in layout.loads.items():
        for instance, pin in entries:
            if instance != 'port' and (instance, pin) not in disconnected:
                anchors.setdefault(net, []).append(layout.place(instance))
    for net, (instance, pin) in layout.driver.items():
        if instance != 'port':
            anchors.setdefault(net, []).append(layout.place(instance))
    for instance, pin, net in plan['connect']:
        if instance not in new_cells and instance in layout.cells:
            anchors.setdefault(net, []).append(layout.place(instance))

    # BINDING
    # Cells are bound greedily, those with most fixed neighbours first, then
    # each is bound again with the others in place until nothing improves.
    bound = {}
    plan_points = [point for name in new_cells for net in cell_nets[name].values() for point in anchors.get(net, [])]
    if not plan_points:
        raise Failure('the new cells touch no net of the layout')
    centre = (sum(x for x, _ in plan_points) / len(plan_points), sum(y for _, y in plan_points) / len(plan_points))

    # A net with no pin placed yet pulls its cell towards the centre of the
    # change, so that cells bound early do not scatter.
    def cost(name, place):
        total = 0.0
        for pin, net in cell_nets[name].items():
            if FLOP.match(new_cells[name]) and pin in SPECIAL_PINS:
                continue
            points = list(anchors.get(net, []))
            points += [layout.place(bound[other]) for other in bound if other != name
                       and net in cell_nets[other].values()]
            total += min(distance(place, point) for point in points) if points else distance(place, centre)
        return total

    def best_spare(name):
        taken = set(bound.values())
        master = new_cells[name]
        free = [spare for spare in spares.get(master, []) if spare not in taken or bound.get(name) == spare]
        if not free:
            raise Failure(f'no free spare {master} for {name}')
        return min(free, key=lambda spare: (cost(name, layout.place(spare)), spare))

    order = sorted(new_cells, key=lambda name: (-sum(1 for net in cell_nets[name].values() if net in anchors), name))
    for name in order:
        bound[name] = best_spare(name)
    for _ in range(5):
        changed = False
        for name in order:
            previous = bound.pop(name)
            bound[name] = best_spare(name)
            changed |= bound[name] != previous
        if not changed:
            break

    # FLOPS: CLOCK LEAF, RESET, SCAN ENABLE AND CHAIN
    def room(net):
        return len(layout.loads.get(net, [])) < FANOUT_LIMIT and net not in kept

    def nearest_net(place, candidates):
        def reach(net):
            points = anchors.get(net, [])
            return min(distance(place, point) for point in points) if points else float('inf')
        best = min(sorted(candidates), key=reach, default=None)
        return best, (reach(best) if best else None)

    flop_choices = {}
    chain_links = []
    used_links = set()
    for name in sorted(new_cells):
        if not FLOP.match(new_cells[name]):
            continue
        place = layout.place(bound[name])
        wanted = cell_nets[name]
        choice = {}

        clock_root = layout.root(wanted['CLK'])
        leaves = {layout.pins[instance]['CLK'] for instance in layout.cells
                  if FLOP.match(layout.master(instance)) and 'CLK' in layout.pins[instance]}
        leaves = {net for net in leaves if layout.root(net) == clock_root and room(net)}
        choice['CLK'] = nearest_net(place, leaves)

        reset_root = layout.root(wanted['RESET_B'])
        resets = {net for net, entries in layout.loads.items()
                  if any(pin == 'RESET_B' for _, pin in entries) and layout.root(net) == reset_root and room(net)}
        choice['RESET_B'] = nearest_net(place, resets)

        enable_root = layout.root(wanted['SCE'])
        enables = {net for net, entries in layout.loads.items()
                   if any(pin == 'SCE' for _, pin in entries) and layout.root(net) == enable_root and room(net)}
        choice['SCE'] = nearest_net(place, enables)

        clock_port = layout.ports.get(options.clock)
        links = []
        for instance, pins in layout.pins.items():
            if not FLOP.match(layout.master(instance)) or instance.startswith('spare_') or 'SCD' not in pins:
                continue
            net = pins['SCD']
            source = layout.driver.get(net)
            if source is None or source[0] == 'port' or source[1] != 'Q' or not FLOP.match(layout.master(source[0])):
                continue
            if net in kept or (net, instance) in used_links:
                continue
            ends = [layout.root(layout.pins[cell]['CLK'], through_gates=True)[0] for cell in (source[0], instance)]
            if any(end != clock_port for end in ends):
                continue
            links.append((distance(place, layout.place(source[0])) + distance(place, layout.place(instance)),
                          instance, net, source[0]))
        if not links:
            raise Failure(f'no chain link for {name}')
        links.sort()
        _, successor, link_net, predecessor = links[0]
        used_links.add((link_net, successor))
        choice['SCD'] = (link_net, links[0][0])
        chain_links.append((name, predecessor, successor, link_net))
        for pin in ('CLK', 'RESET_B', 'SCE'):
            if choice[pin][0] is None:
                raise Failure(f'no {pin} net with room for {name}')
        flop_choices[name] = choice

    # APPLIED PLAN
    rename = dict(bound)
    used = sorted(bound.values())
    changed_nets = set()
    lines = [f'net {net}' for (net,) in plan['net']]
    for spare in used:
        lines.append(f'use {spare}')
        for pin, net in layout.pins[spare].items():
            if (spare, pin) in layout.loads.get(net, []):
                changed_nets.add(net)
    for instance, pin in plan['disconnect']:
        lines.append(f'disconnect {instance} {pin}')
        changed_nets.add(layout.pins[instance][pin])
    for name, predecessor, successor, link_net in chain_links:
        lines.append(f'disconnect {successor} SCD')
        lines.append(f'connect {successor} SCD {cell_nets[name]["Q"]}')
        changed_nets.update({link_net, cell_nets[name]['Q']})
    for instance, pin, net in plan['connect']:
        if instance in flop_choices and pin in SPECIAL_PINS:
            net = flop_choices[instance][pin][0]
        lines.append(f'connect {rename.get(instance, instance)} {pin} {net}')
        changed_nets.add(net)
    for port, net in plan['port']:
        lines.append(f'port {port} {net}')
        changed_nets.add(net)
    with open(os.path.join(options.out, 'bound_plan.txt'), 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(options.out, 'changed_nets.txt'), 'w') as handle:
        handle.writelines(f'{net}\n' for net in sorted(changed_nets))
    kept_changes = sorted(net for net in changed_nets if net in kept)

    # REPORT
    report = [f'{"new cells":<28} {len(bound)}', f'{"spares used":<28} {len(used)}',
              f'{"changed nets":<28} {len(changed_nets)}',
              f'{"changed nets on kept layers":<28} {len(kept_changes)}', '',
              f'{"cell":<40} {"master":<22} {"spare":<28} {"wire (um)":>9}']
    for name in sorted(bound):
        report.append(f'{name:<40} {new_cells[name]:<22} {bound[name]:<28} {cost(name, layout.place(bound[name])):9.1f}')
    for name, choice in sorted(flop_choices.items()):
        report.append('')
        report.append(f'{name} on {bound[name]}')
        for pin in ('CLK', 'RESET_B', 'SCE', 'SCD'):
            net, reach = choice[pin]
            report.append(f'  {pin:<8} {net:<40} {reach:7.1f} um')
    for name, predecessor, successor, link_net in chain_links:
        report.append(f'  chain: {predecessor} -> {bound[name]} -> {successor}')
    for net in kept_changes:
        report.append(f'kept layer changes on {net}: {", ".join(sorted(kept[net]))}')
    with open(os.path.join(options.out, 'bind.txt'), 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:5]))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except Failure as failure:
        print(f'bind: FAIL, {failure}', file=sys.stderr)
        sys.exit(1)
