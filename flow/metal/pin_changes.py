#!/usr/bin/env python3

import argparse
import re
import sys

STATEMENT = re.compile(r"^    - (\S+) (.*?);$", re.M | re.S)


def plain(name):
    return name.replace("\\", "")


def nets(text, path):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    found = {}
    for match in STATEMENT.finditer(section.group(1)):
        head = re.split(r"\s\+ ", match.group(2), maxsplit=1)[0]
        span = (section.start(1) + match.start(), section.start(1) + match.end())
        found[plain(match.group(1))] = (frozenset(re.findall(r"\( (\S+) (\S+) \)", head)), span, match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares each net's pins before and after the logic edits, checks "
                                     "the list of changed nets against them, and writes the routing input: the "
                                     "patched DEF with the wiring of nets that only gained pins fixed.")
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("patched", help="DEF after the logic edits")
    parser.add_argument("changed_nets")
    parser.add_argument("--changes", required=True, help="out: each changed net and how its pins changed")
    parser.add_argument("--route-input", required=True, help="out: DEF for the scratch session")
    arguments = parser.parse_args()

    patched_text = open(arguments.patched).read()
    before = nets(open(arguments.start).read(), arguments.start)
    after = nets(patched_text, arguments.patched)
    listed = {plain(line.strip()) for line in open(arguments.changed_nets) if line.strip()}

    # PIN CHANGES
    kinds, faults = {}, []
    for name in sorted(before.keys() | after.keys()):
        old = before[name][0] if name in before else None
        new = after[name][0] if name in after else None
        if old == new:
            if name in listed:
                faults.append(f"{name} is listed, but its pins did not change")
            continue
        if name not in listed:
            faults.append(f"{name} changed its pins, but is not listed")
        spelled = (after.get(name) or before[name])[2]
        kinds[spelled] = ("new" if old is None else "removed" if new is None else
                       "gained" if old < new else "lost" if new < old else "moved")
    for name in sorted(listed - before.keys() - after.keys()):
        faults.append(f"{name} is listed, but is in neither DEF")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)

    # ROUTING INPUT
    # A net that only gained pins keeps its wiring, fixed so that the router
    # can only add to it.
    pieces, at = [], 0
    for name in sorted((plain(name) for name, kind in kinds.items() if kind == "gained"), key=lambda name: after[name][1]):
        start, end = after[name][1]
        pieces += [patched_text[at:start], patched_text[start:end].replace("+ ROUTED ", "+ FIXED ")]
        at = end
    pieces.append(patched_text[at:])
    with open(arguments.route_input, "w") as out:
        out.write("".join(pieces))

    with open(arguments.changes, "w") as out:
        out.writelines(f"{name} {kind}\n" for name, kind in sorted(kinds.items()))
    counts = {kind: list(kinds.values()).count(kind) for kind in ("gained", "lost", "moved", "new", "removed")}
    print("Changed nets: " + ", ".join(f"{count} {kind}" for kind, count in counts.items() if count))


if __name__ == "__main__":
    main()
