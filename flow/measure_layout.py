#!/usr/bin/env python3
import argparse
import re
import sys

PLANNED_CELLS = 31000
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    scale = None
    die = []
    row_box = None
    components = []
    in_components = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif line.startswith("ROW "):
                # Rows stop at macros, so only their bounding box is taken.
                words = line.split()
                match = re.search(r"DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
                x = int(words[3])
                y = int(words[4])
                box = (x, y, x + int(match.group(1)) * int(match.group(3)), y)
                if row_box is None:
                    row_box = box
                row_box = (min(row_box[0], box[0]), min(row_box[1], box[1]), max(row_box[2], box[2]), max(row_box[3], box[3]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                words = line.split()
                components.append(words[2])
    if scale is None or not die or not components:
        sys.exit("measure_layout: no units, die area or components in " + path)
    return scale, die, row_box, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--site-height", type=float, default=3.78)
    parser.add_argument("--tolerance", type=float, default=0.02)
    parser.add_argument("--aspect", type=float, default=1.6)
    parser.add_argument("--notch-width", type=float, default=0.35)
    parser.add_argument("--notch-height", type=float, default=0.40)
    parser.add_argument("--utilization", type=float, help="percent over the L, within 5 points")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_files)
    scale, die, row_box, components = read_def(args.def_file)

    # OUTLINE
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width = (xs[-1] - xs[0]) / scale
    height = (ys[-1] - ys[0]) / scale
    failures = []
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        failures.append("die is not an L with six corners: %s" % die)
        notch_x = notch_y = 0.0
    else:
        corners = set(die)
        if (xs[-1], ys[-1]) in corners:
            failures.append("the northeast corner is not notched")
        notch_x = (xs[-1] - xs[1]) / scale
        notch_y = (ys[-1] - ys[1]) / scale
    die_area = width * height - notch_x * notch_y

    # CELLS
    missing = sorted({master for master in components if master not in sizes})
    if missing:
        failures.append("no size for " + ", ".join(missing[:5]))
    cells = [master for master in components if master.startswith("sg13g2_") and not FILL.match(master)]
    macros = [master for master in components if master.startswith("RM_IHPSG13_")]
    cell_area = sum(sizes[m][0] * sizes[m][1] for m in cells if m in sizes)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros if m in sizes)
    # The core is the rows' bounding box less the notch, which keeps its size
    # because the core margin runs along both of its edges.
    core_width = (row_box[2] - row_box[0]) / scale
    core_height = (row_box[3] - row_box[1]) / scale + args.site_height
    core_area = core_width * core_height - notch_x * notch_y

    # REPORT
    aspect = width / height
    print("Die           %.2f x %.2f um, aspect %.3f:1, area %.0f um2" % (width, height, aspect, die_area))
    print("Notch         %.2f x %.2f um, %.1f%% of the width, %.1f%% of the height"
          % (notch_x, notch_y, 100 * notch_x / width, 100 * notch_y / height))
    print("Core          %.2f x %.2f um, %.0f um2 over the L" % (core_width, core_height, core_area))
    print("Cells         %d standard cells (fill and decap aside), %d macros" % (len(cells), len(macros)))
    print("Areas         %.0f um2 of cells, %.0f um2 of macros" % (cell_area, macro_area))
    utilization = 100 * (cell_area + macro_area) / core_area
    print("Utilization   %.1f%% over the L" % utilization)
    print("Plan          %d placed cells planned, %d placed (%+.1f%%)"
          % (PLANNED_CELLS, len(cells), 100.0 * (len(cells) - PLANNED_CELLS) / PLANNED_CELLS))

    if abs(aspect - args.aspect) > args.aspect * args.tolerance:
        failures.append("aspect %.3f is not %.2f within %.0f%%" % (aspect, args.aspect, 100 * args.tolerance))
    if abs(notch_x / width - args.notch_width) > args.tolerance:
        failures.append("notch width is %.1f%% of the width, not %.0f%%"
                        % (100 * notch_x / width, 100 * args.notch_width))
    if abs(notch_y / height - args.notch_height) > args.tolerance:
        failures.append("notch height is %.1f%% of the height, not %.0f%%"
                        % (100 * notch_y / height, 100 * args.notch_height))
    if args.utilization is not None and abs(utilization - args.utilization) > 5.0:
        failures.append("utilization is %.1f%% over the L, not %.0f%% within 5 points"
                        % (utilization, args.utilization))
    if len(macros) != 15:
        failures.append("%d macros, the design has 15" % len(macros))
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    print("Layout measurements within the plan.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
