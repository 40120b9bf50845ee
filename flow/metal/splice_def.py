#!/usr/bin/env python3

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def net_statements(text, path):
    """Start and end of the NETS section and each statement in it, by name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no NETS section")
    statements = {}
    for match in re.finditer(r"^    - (\S+) .*?;$", section.group(1), re.M | re.S):
        start = section.start(1) + match.start()
        statements[plain(match.group(1))] = (start, section.start(1) + match.end())
    return statements


def connections(statement):
    head = re.split(r"\s\+ ", statement, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser(description="Puts the routed nets' statements of the scratch session's DEF "
                                     "into the patched DEF, whose other bytes stay as they are.")
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets", help="the nets to splice, one a line, each name first")
    parser.add_argument("out")
    arguments = parser.parse_args()

    patched = open(arguments.patched).read()
    scratch = open(arguments.scratch).read()
    names = [plain(line.split()[0]) for line in open(arguments.nets) if line.strip()]
    into = net_statements(patched, arguments.patched)
    routed = net_statements(scratch, arguments.scratch)

    # CHECKS
    faults = []
    removed = [name for name in names if name not in into and name not in routed]
    names = [name for name in names if name not in removed]
    for name in names:
        if name not in into:
            faults.append(f"{name} is not in {arguments.patched}")
        elif name not in routed:
            faults.append(f"{name} is not in {arguments.scratch}")
        else:
            was = connections(patched[slice(*into[name])])
            now = connections(scratch[slice(*routed[name])])
            if was != now:
                faults.append(f"{name} has other pins in {arguments.scratch}")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        sys.exit(1)

    # SPLICE
    pieces, at = [], 0
    for name in sorted(set(names), key=lambda name: into[name][0]):
        start, end = into[name]
        pieces += [patched[at:start], scratch[slice(*routed[name])]]
        at = end
    pieces.append(patched[at:])
    with open(arguments.out, "w") as out:
        out.write("".join(pieces))
    print(f"Spliced {len(set(names))} nets into {arguments.out}" + (f", {len(removed)} removed" if removed else ""))


if __name__ == "__main__":
    main()
