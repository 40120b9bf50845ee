#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


# SIGN-OFF REPORTS
def read_instances(path):
    """Rows of sign-off's per-instance power table, watts."""
    if not os.path.isfile(path):
        raise Failure(f'missing {path}')
    rows = []
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            raise Failure(f'{path}: unexpected header {header}')
        for number, line in enumerate(table, start=2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 6:
                raise Failure(f'{path}:{number}: {len(fields)} fields')
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f'{path}:{number}: unparsed power {fields[2:]}')
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f'{path}: no instances')
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        raise Failure(f'missing {path}')
    with open(path) as report:
        figures = json.load(report).get('figures', {})
    for name in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'macro_power_mw'):
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f'{path}: no figure {name}')
    return figures


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_clock_pins(path):
    """Toggle rate and static probability of every register and gate clock
    or enable pin of the workload."""
    if not os.path.isfile(path):
        raise Failure(f'missing {path}')
    pins = {}
    with open(path) as activity:
        for number, line in enumerate(activity, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                raise Failure(f'{path}:{number}: unparsed activity')
            name = match.group(1).replace('\\', '')
            if name.endswith(('.CLK', '.GATE', '.GATE_N')) or name in ('pix_clk', 'me_clk'):
                pins[name] = (float(match.group(2)), float(match.group(3)))
    return pins


# GROUPS
def kind_of(instance, cell):
    if not cell.startswith('sg13g2_'):
        return 'macros'
    if re.match(r'sg13g2_s?dfr', cell) or cell.startswith('sg13g2_dllr'):
        return 'registers'
    if cell.startswith('sg13g2_slgcp') or cell.startswith('sg13g2_lgcp'):
        return 'clock gates'
    if instance.startswith('clkbuf') or instance.startswith('clkload'):
        return 'clock tree'
    if instance.startswith('reset'):
        return 'reset tree'
    if cell.startswith('sg13g2_dlygate'):
        return 'hold delay cells'
    if re.match(r'sg13g2_(fill|decap|antenna|tie)', cell):
        return 'fill, tie and antenna'
    return 'logic and buffers'


def unit_of(instance):
    head = re.split(r'[./]', instance)[0]
    return head if head.startswith('u_') else 'top'


def group_of(instance):
    name = re.sub(r'\$_[A-Z0-9_]+$', '', instance)
    name = re.sub(r'\[\d+\]', '', name)
    return name.replace('/', '.')


def clock_share(pins, instance, clocks):
    """Share of the root clock's edges that reach a register. A rate within
    0.2% of me_clk's is taken as a free-running me_clk register, any other
    rate is counted against pix_clk."""
    rate = pins.get(f'{instance}.CLK') or pins.get(f'{instance}.GATE_N')
    if rate is None:
        return None
    pix, me = clocks
    if abs(rate[0] - me) < 0.002 * me:
        return 1.0
    return min(1.0, rate[0] / pix)


def main():
    parser = argparse.ArgumentParser(description='Sign-off power grouped by kind, unit and register group')
    parser.add_argument('signoff_dir', help="a sign-off run's folder (build/signoff or build/signoff_south)")
    parser.add_argument('--out', required=True)
    parser.add_argument('--top', type=int, default=40)
    arguments = parser.parse_args()

    rows = read_instances(os.path.join(arguments.signoff_dir, 'power', 'instances.tsv'))
    figures = read_figures(os.path.join(arguments.signoff_dir, 'report.json'))
    pins = read_clock_pins(os.path.join(arguments.signoff_dir, 'activity', 'activity.tcl'))
    if 'pix_clk' not in pins or 'me_clk' not in pins:
        raise Failure('activity: no rate of pix_clk and me_clk')
    clocks = (pins['pix_clk'][0], pins['me_clk'][0])

    total = sum(row[5] for row in rows) * 1e3
    if abs(total - figures['power_mw']) > 0.005 * figures['power_mw']:
        raise Failure(f'instances add up to {total:.3f} mW, the report says {figures["power_mw"]:.3f} mW')

    kinds = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    gates = []
    unclocked = []
    for instance, cell, _, _, _, watts in rows:
        kind = kind_of(instance, cell)
        kinds[kind][0] += 1
        kinds[kind][1] += watts * 1e3
        if kind in ('registers', 'clock gates', 'macros'):
            unit = units[unit_of(instance)][kind]
            unit[0] += 1
            unit[1] += watts * 1e3
        if kind == 'registers':
            share = clock_share(pins, instance, clocks)
            if share is None:
                unclocked.append(instance)
                share = 0.0
            if share > 0.99:
                free = units[unit_of(instance)]['every edge']
                free[0] += 1
                free[1] += watts * 1e3
            group = groups[group_of(instance)]
            group[0] += 1
            group[1] += watts * 1e3
            group[2] += share
        if kind == 'clock gates':
            enable = pins.get(f'{instance}.GATE')
            if enable is None:
                raise Failure(f'activity: no enable of clock gate {instance}')
            gates.append((instance, enable[1], watts * 1e3))
    if unclocked:
        raise Failure(f'activity: no clock pin of {len(unclocked)} registers, first {unclocked[0]}')

    os.makedirs(arguments.out, exist_ok=True)
    lines = [f'Power of the sign-off run in {os.path.abspath(arguments.signoff_dir)}',
             f'total {total:.3f} mW, sign-off figure {figures["power_mw"]:.3f} mW '
             f'(clock {figures["clock_power_mw"]:.2f}, sequential {figures["sequential_power_mw"]:.2f}, '
             f'macros {figures["macro_power_mw"]:.2f})', '']

    lines += ['By kind', f'{"kind":<24}{"cells":>8}{"mW":>10}{"share":>8}']
    for kind, (count, power) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        lines.append(f'{kind:<24}{count:>8}{power:>10.3f}{100 * power / total:>7.1f}%')
    lines.append('')

    lines += ['By unit (registers, those clocked on every edge, clock gates and macros; other cells carry no unit name)',
              f'{"unit":<14}{"registers":>10}{"mW":>9}{"every edge":>12}{"mW":>9}{"gates":>7}{"mW":>8}{"macros":>8}{"mW":>9}']
    for name in sorted(units):
        unit = units[name]
        lines.append(f'{name:<14}{unit["registers"][0]:>10}{unit["registers"][1]:>9.3f}'
                     f'{unit["every edge"][0]:>12}{unit["every edge"][1]:>9.3f}'
                     f'{unit["clock gates"][0]:>7}{unit["clock gates"][1]:>8.3f}'
                     f'{unit["macros"][0]:>8}{unit["macros"][1]:>9.3f}')
    lines.append('')

    lines += [f'Register groups, the {arguments.top} largest (clock share: edges that reach the registers over the root clock\'s)',
              f'{"group":<48}{"registers":>10}{"mW":>9}{"clock share":>13}']
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    for name, (count, power, share) in ranked[:arguments.top]:
        lines.append(f'{name:<48}{count:>10}{power:>9.3f}{share / count:>12.1%}')
    free = sum(1 for name, group in groups.items() if group[2] / group[0] > 0.99)
    lines += ['', f'register groups {len(groups)}, of which {free} are clocked on every edge', '']

    lines += ['Clock gates (enable: static probability on the workload)',
              f'{"gate":<56}{"enable":>8}{"mW":>9}']
    for instance, enable, power in sorted(gates):
        lines.append(f'{instance:<56}{enable:>7.1%}{power:>9.4f}')

    text = '\n'.join(lines) + '\n'
    with open(os.path.join(arguments.out, 'power_groups.txt'), 'w') as report:
        report.write(text)
    with open(os.path.join(arguments.out, 'register_groups.tsv'), 'w') as table:
        table.write('group\tregisters\tmw\tclock_share\n')
        for name, (count, power, share) in ranked:
            table.write(f'{name}\t{count}\t{power:.4f}\t{share / count:.4f}\n')
    sys.stdout.write(text)


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'POWER GROUPS FAIL: {failure}')
        sys.exit(1)
