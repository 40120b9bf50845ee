#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import Failure, Netlist, Signatures, read_liberty


def reset_value(instance):
    """Reset value that the synthesized kind gives (0, 1 or none)."""
    match = re.search(r'\$_DFFE?_([PN])([PN])([01])', instance)
    return match.group(3) if match else '-'


def signal(name):
    return re.sub(r'\[\d+\]$', '', name)


def clock_source(netlist, signature_of, signatures, instance):
    cell_name, pins = netlist.instances[instance]
    clocks = sorted(netlist.cells[cell_name]['clocks'])
    if len(clocks) != 1 or clocks[0] not in pins:
        return None
    return signatures.terms[signature_of[pins[clocks[0]]]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('old', help='netlist of release 1.1 from synthesis')
    parser.add_argument('new', help='netlist of the patched RTL from synthesis')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--report', required=True)
    options = parser.parse_args()

    for path in [options.old, options.new] + options.liberty:
        if not os.path.isfile(path):
            raise Failure(f'{path} is missing')
    cells = read_liberty(options.liberty)
    old = Netlist(options.old, cells)
    new = Netlist(options.new, cells)
    signatures = Signatures()
    old_signature = signatures.of(old)
    new_signature = signatures.of(new)

    # OLD REGISTERS
    # Each keeps its name, its reset value and its clock, so that it holds
    # the same RTL bit as in release 1.1.
    faults = []
    for name, instance in sorted(old.registers.items()):
        if name not in new.registers:
            faults.append(f'{name}: missing from the new netlist')
            continue
        new_instance = new.registers[name]
        if reset_value(instance) != reset_value(new_instance):
            faults.append(f'{name}: reset value {reset_value(instance)} becomes {reset_value(new_instance)}')
        old_clock = clock_source(old, old_signature, signatures, instance)
        new_clock = clock_source(new, new_signature, signatures, new_instance)
        if old_clock != new_clock:
            faults.append(f'{name}: clock {old_clock} becomes {new_clock}')

    # NEW REGISTERS
    # Only bits of signals that held no register in release 1.1, so that no
    # set of release 1.1 grows or is renumbered.
    old_signals = {signal(name) for name in old.registers}
    added = sorted(set(new.registers) - set(old.registers))
    new_signals = {}
    for name in added:
        if signal(name) in old_signals:
            faults.append(f'{name}: a new bit of {signal(name)}, a register set of release 1.1')
        new_signals[signal(name)] = new_signals.get(signal(name), 0) + 1

    lines = [f'Old netlist  {options.old}', f'New netlist  {options.new}', '',
             f'{"registers of release 1.1":<32} {len(old.registers)}',
             f'{"registers of the new netlist":<32} {len(new.registers)}',
             f'{"new registers":<32} {len(added)}']
    lines += [f'  {name:<30} {count}' for name, count in sorted(new_signals.items())]
    lines += ['', f'{"faults":<32} {len(faults)}'] + [f'  {fault}' for fault in faults]
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[:len(lines) - len(faults)] + [f'  {fault}' for fault in faults[:20]]))
    if faults:
        raise Failure(f'{len(faults)} registers of release 1.1 map to other RTL bits or sets grew '
                      f'(see {options.report})')
    print('registers: PASS, every register of release 1.1 keeps its name, reset value and clock')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        print(f'registers: FAIL, {failure}', file=sys.stderr)
        sys.exit(1)
