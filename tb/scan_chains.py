#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SPARE = "spare_"                          # name prefix of spare and tie cells
SPARE_TIE = "sg13g2_tielo"
SPARE_INPUTS = ("D", "SCD", "SCE", "CLK", "RESET_B")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\d+\])?)\s*=\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg", "supply0", "supply1"}


def net_name(text):
    """One spelling for a net: escaped names lose their backslash and space."""
    text = re.sub(r"\s+", "", text)
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2), match.group(3)
        if cell in KEYWORDS:
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net}
        cells[net_name(name)] = (cell, connections)
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    return cells, aliases


class Netlist:
    def __init__(self, cells, aliases):
        self.cells = cells
        self.loads = defaultdict(list)
        for name, (cell, pins) in cells.items():
            if SCAN_FLOP.match(cell):
                self.loads[pins.get("SCD")].append((name, "SCD"))
            elif LOCKUP.match(cell):
                self.loads[pins.get("D")].append((name, "D"))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                self.loads[pins.get("A")].append((name, "A"))
        self.ports = defaultdict(list)
        for port, net in aliases.items():
            self.ports[net].append(port)
        for index in range(CHAINS):
            port = f"scan_out[{index}]"
            if port not in aliases:
                self.ports[port].append(port)

    def next_stages(self, net, inverted=False, seen=None):
        """Scan stages and scan ports that a net reaches through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inverted) for port in self.ports.get(net, [])]
        for name, pin in self.loads.get(net, []):
            cell, pins = self.cells[name]
            if pin in ("SCD", "D"):
                found.append(("cell", name, inverted))
            elif BUFFER.match(cell):
                found += self.next_stages(pins.get("X"), inverted, seen)
            elif INVERTER.match(cell):
                found += self.next_stages(pins.get("Y"), not inverted, seen)
        return found


def trace(netlist, index, problems):
    """Follow chain index from its input port; returns flops, latches, end port and parity."""
    net = f"scan_in[{index}]"
    flops = []
    latches = []
    inverted = False
    visited = set()
    while True:
        stages = netlist.next_stages(net, inverted)
        ports = [stage for stage in stages if stage[0] == "port" and stage[1].startswith("scan_out")]
        cells = [stage for stage in stages if stage[0] == "cell"]
        if len(cells) + len(ports) != 1:
            names = ", ".join(stage[1] for stage in stages) or "nothing"
            problems.append(f"chain {index}: net {net} after {len(flops)} flops reaches {names}")
            return flops, latches, None, inverted
        kind, name, inverted = (ports or cells)[0]
        if kind == "port":
            return flops, latches, name, inverted
        if name in visited:
            problems.append(f"chain {index}: loops back to {name}")
            return flops, latches, None, inverted
        visited.add(name)
        cell, pins = netlist.cells[name]
        if LOCKUP.match(cell):
            latches.append(name)
        else:
            flops.append(name)
        net = pins.get("Q")
        if net is None:
            problems.append(f"chain {index}: {name} has no Q connection")
            return flops, latches, None, inverted


def spare_ties(cells, ties, name):
    """Inputs of a spare flop on a net that a tie cell of its own cluster drives, and those that are not."""
    cluster = "_".join(name.split("_")[:2]) + "_"
    pins = cells[name][1]
    tied = [pin for pin in SPARE_INPUTS if ties.get(pins.get(pin), "").startswith(cluster)]
    return tied, [pin for pin in SPARE_INPUTS if pin not in tied]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True, help="chain table")
    parser.add_argument("--plusargs", required=True, help="lengths and parities for the shift bench")
    options = parser.parse_args()

    cells, aliases = read_netlist(options.netlist)
    netlist = Netlist(cells, aliases)
    scan_flops = {name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell)}
    unstitched = sorted(name for name in scan_flops if cells[name][1].get("SCD", "").startswith(("1'b", "0", "1")))
    problems = []

    if not scan_flops:
        problems.append("no scan flop in the netlist")
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops have a constant SCD, first {unstitched[0]}")

    # CHAINS
    chains = [trace(netlist, index, problems) for index in range(CHAINS)]
    on_chain = set()
    for index, (flops, latches, port, inverted) in enumerate(chains):
        if port is not None and port != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {port}")
        for name in flops:
            if name in on_chain:
                problems.append(f"chain {index}: {name} is on two chains")
            on_chain.add(name)
    # SPARES
    # A spare flop off the chains must have every input tied low in its own
    # cluster and its output free. One on a chain is in use and must have no
    # input left on a tie.
    spares = sorted(name for name in scan_flops if name.startswith(SPARE))
    ties = {pins.get("L_LO"): tie for tie, (cell, pins) in cells.items() if cell == SPARE_TIE}
    uses = defaultdict(int)
    for _, pins in cells.values():
        for net in pins.values():
            uses[net] += 1
    held = []
    for name in spares:
        tied, free = spare_ties(cells, ties, name)
        output = cells[name][1].get("Q")
        read = output is not None and (output in netlist.ports or uses[output] > 1)
        if name in on_chain and tied:
            problems.append(f"spare {name} is on a chain with {', '.join(tied)} still tied")
        elif name not in on_chain and free:
            problems.append(f"spare {name} is on no chain and {', '.join(free)} not tied low in its cluster")
        elif name not in on_chain and read:
            problems.append(f"spare {name} is held but its output {output} is read")
        elif name not in on_chain:
            held.append(name)
    missing = sorted(scan_flops - on_chain - set(spares))
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    # REPORT
    lengths = [len(flops) for flops, _, _, _ in chains]
    mean = sum(lengths) / CHAINS
    lines = [f"netlist {options.netlist}",
             f"scan flops {len(scan_flops) - len(held)}, on chains {len(on_chain)}"]
    if spares:
        lines.append(f"spare flops {len(spares)}: {len(held)} held with {', '.join(SPARE_INPUTS[:-1])} and "
                     f"{SPARE_INPUTS[-1]} tied low, {len(set(spares) & on_chain)} in use on chains")
    lines += ["",
             "chain  length  latches  inverted  end           first flop / last flop"]
    for index, (flops, latches, port, inverted) in enumerate(chains):
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        lines.append(f"{index:5d}  {len(flops):6d}  {len(latches):7d}  {int(inverted):8d}  {port or 'broken':12s}  {first} / {last}")
    lines.append("")
    lines.append(f"mean length {mean:.1f}, spread {min(lengths) - mean:+.1f} to {max(lengths) - mean:+.1f}")
    lines += [f"PROBLEM {problem}" for problem in problems]
    open(options.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    words = [f"+length_{index}={length}" for index, length in enumerate(lengths)]
    words += [f"+inverted_{index}={int(chain[3])}" for index, chain in enumerate(chains)]
    open(options.plusargs, "w").write(" ".join(words) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
