#!/bin/sh
# The hand-off check must fail on a pin order with two pins swapped and on one
# with a pin moved: against the outline's own abstract and pin script, and, on
# copies of the reduced outline whose views agree among themselves, against
# the base outline's pins. It must also fail where a signal or supply pin has
# moved in every view of an outline, and in the base's views too, against
# release 1.0's pin order. The views given must be release 1.0's.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
base=${1:-$root/build/handoff}
south=${2:-$root/build/handoff_south}
for views in "$base" "$south"; do
  for view in txp.v txp.lef txp.pins.csv txp.pins.tcl txp_slow_1p08V_125C.lib; do
    if [ ! -s "$views/$view" ]; then
      echo "missing $views/$view: run the hand-off of both outlines first"
      exit 1
    fi
  done
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD COPIES
# Each case folder holds a pin table, its script and an abstract, and names
# the fault that the check must print for it.
python3 - "$base" "$south" "$work" <<'PYTHON'
import csv
import os
import re
import sys

base, south, work = sys.argv[1:]
TRACK = 0.42
TOP_METAL_1_PITCH = 2.28


def read(views):
    with open(os.path.join(views, "txp.pins.csv"), newline="") as file:
        rows = list(csv.DictReader(file))
    script = open(os.path.join(views, "txp.pins.tcl")).read()
    lef = open(os.path.join(views, "txp.lef")).read()
    return rows, script, lef


def row(rows, name):
    found = [entry for entry in rows if entry["pin"] == name]
    if len(found) != 1:
        sys.exit(f"pin {name} is not in the table once")
    return found[0]


def location(script, name):
    pattern = r"(place_pin -pin_name \{" + re.escape(name) + r"\} -layer \S+ -location \{)([^}]*)(\})"
    match = re.search(pattern, script)
    if not match:
        sys.exit(f"pin {name} is not in the pin script")
    return pattern, match.group(2)


def set_location(script, name, value):
    pattern, _ = location(script, name)
    return re.sub(pattern, lambda match: match.group(1) + value + match.group(3), script)


def pin_block(lef, name):
    match = re.search(r"^\s*PIN " + re.escape(name) + r"\s*$.*?^\s*END " + re.escape(name) + r"\s*$",
                      lef, re.S | re.M)
    if not match:
        sys.exit(f"pin {name} is not in the abstract")
    return match


def rects(block):
    return re.findall(r"^\s*RECT .*$", block, re.M)


def swap(rows, script, lef, first, second, abstract):
    """The two pins trade places in the table and script, and in the
    abstract too where asked."""
    one, two = row(rows, first), row(rows, second)
    for key in ("x", "y", "index"):
        one[key], two[key] = two[key], one[key]
    first_location = location(script, first)[1]
    second_location = location(script, second)[1]
    script = set_location(set_location(script, first, "@"), second, first_location).replace("{@}", "{" + second_location + "}")
    if abstract:
        one_block, two_block = pin_block(lef, first).group(0), pin_block(lef, second).group(0)
        (one_rect,), (two_rect,) = rects(one_block), rects(two_block)
        lef = lef.replace(one_block, one_block.replace(one_rect, "@")).replace(
            two_block, two_block.replace(two_rect, one_rect)).replace(
            one_block.replace(one_rect, "@"), one_block.replace(one_rect, two_rect))
    return rows, script, lef


def move(rows, script, lef, name, table, abstract):
    """The pin moves one Metal3 track north in the table, the script and the
    abstract, as asked."""
    entry = row(rows, name)
    if table:
        entry["y"] = f"{float(entry['y']) + TRACK:.3f}"
    x, y = location(script, name)[1].split()
    script = set_location(script, name, f"{x} {float(y) + TRACK:.3f}")
    if abstract:
        block = pin_block(lef, name).group(0)
        (rect,) = rects(block)
        x1, y1, x2, y2 = (float(value) for value in rect.replace(";", " ").split()[1:5])
        moved = rect.split("RECT")[0] + f"RECT  {x1:.3f} {y1 + TRACK:.3f} {x2:.3f} {y2 + TRACK:.3f} ;"
        lef = lef.replace(block, block.replace(rect, moved))
    return rows, script, lef


def move_supply(rows, script, lef, name, number):
    """The supply net's shape of that number along the face moves one
    TopMetal1 pitch east in the table, the script and the abstract."""
    shapes = [entry for entry in rows if entry["pin"] == name]
    entry = shapes[number - 1]
    x, y, width, height = (float(entry[key]) for key in ("x", "y", "width", "height"))
    entry["x"] = f"{x + TOP_METAL_1_PITCH:.3f}"
    line = f"txp_supply_pin {name} {entry['use'].upper()} {entry['layer']} {{{x:.3f} {y:.3f}}}"
    if line not in script:
        sys.exit(f"{line} is not in the pin script")
    script = script.replace(line, line.replace(f"{{{x:.3f} ", f"{{{x + TOP_METAL_1_PITCH:.3f} "), 1)
    foreign = re.search(r"^\s*FOREIGN\s+\S+\s+(\S+)\s+(\S+)\s*;", lef, re.M)
    origin_x, origin_y = -float(foreign.group(1)), -float(foreign.group(2))
    wanted = (x - width / 2 - origin_x, y - height / 2 - origin_y, x + width / 2 - origin_x, y + height / 2 - origin_y)
    block = pin_block(lef, name).group(0)
    found = [rect for rect in rects(block)
             if all(abs(float(value) - corner) < 1e-4
                    for value, corner in zip(rect.replace(";", " ").split()[1:5], wanted))]
    if len(found) != 1:
        sys.exit(f"shape {number} of {name} is not in the abstract once")
    x1, y1, x2, y2 = wanted
    moved = found[0].split("RECT")[0] + f"RECT  {x1 + TOP_METAL_1_PITCH:.3f} {y1:.3f} {x2 + TOP_METAL_1_PITCH:.3f} {y2:.3f} ;"
    lef = lef.replace(block, block.replace(found[0], moved))
    return rows, script, lef


def write(case, rows, script, lef, fault, folder=None):
    folder = os.path.join(work, folder or case)
    os.makedirs(folder)
    with open(os.path.join(folder, "txp.pins.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    open(os.path.join(folder, "txp.pins.tcl"), "w").write(script)
    open(os.path.join(folder, "txp.lef"), "w").write(lef)
    open(os.path.join(folder, "fault"), "w").write(fault + "\n")


write("base_swapped", *swap(*read(base), "src_prev_data[0]", "src_prev_data[1]", abstract=False),
      "pin src_prev_data[0] on Metal3 at")
write("base_moved", *move(*read(base), "out_data[5]", table=True, abstract=False),
      "pin out_data[5] on Metal3 at")
write("base_script_moved", *move(*read(base), "out_data[5]", table=False, abstract=False),
      "the pin script makes")
write("south_swapped", *swap(*read(south), "vec_in_data[0]", "vec_in_data[1]", abstract=True),
      "the south pins are not in the order")
write("south_moved", *move(*read(south), "out_data[5]", table=True, abstract=True),
      "kept pin out_data[5]")

# Moved in every view, so that only release 1.0's pin order tells
write("base_release_moved", *move(*read(base), "out_data[5]", table=True, abstract=True),
      "pin out_data[5] differs from the release pin order")
write("base_release_supply", *move_supply(*read(base), "VSS", 1),
      "pin VSS (shape 1) differs from the release pin order")
write("south_release_moved", *move(*read(south), "out_data[5]", table=True, abstract=True),
      "pin out_data[5] differs from the release pin order")
write("south_release_moved", *move(*read(base), "out_data[5]", table=True, abstract=True),
      "", folder="south_release_moved/reference")
PYTHON

# CHECKS
# A case passes when the check fails and prints the case's own fault, which
# the check of the unchanged views does not print.
# Each outline is checked against its own release 1.0 pin order, as the
# hand-off does.
check() {
  views=$1
  pins=$2
  lef=$3
  release=$root/flow/release-1.0/txp.pins.csv
  if [ "$views" = "$south" ]; then
    release=$root/flow/release-1.0/txp_south.pins.csv
  fi
  shift 3
  python3 "$root/flow/handoff_check.py" --netlist "$views/txp.v" --lef "$lef" \
    --liberty "$views/txp_slow_1p08V_125C.lib" --pins "$pins" --release "$release" "$@"
}

if ! check "$base" "$base/txp.pins.csv" "$base/txp.lef" > "$work/base.log"; then
  cat "$work/base.log"
  echo "handoff_check failed on the base outline's own pin order"
  exit 1
fi
if ! check "$south" "$south/txp.pins.csv" "$south/txp.lef" --reference "$base" > "$work/south.log"; then
  cat "$work/south.log"
  echo "handoff_check failed on the reduced outline's own pin order"
  exit 1
fi

status=0
for case in base_swapped base_moved base_script_moved south_swapped south_moved \
    base_release_moved base_release_supply south_release_moved; do
  outline=${case%%_*}
  views=$base
  reference=
  if [ "$outline" = south ]; then
    views=$south
    reference="--reference $base"
    if [ -d "$work/$case/reference" ]; then
      reference="--reference $work/$case/reference"
    fi
  fi
  fault=$(cat "$work/$case/fault")
  if grep -qF "$fault" "$work/$outline.log"; then
    echo "$case: the unchanged views already give '$fault'"
    status=1
  elif check "$views" "$work/$case/txp.pins.csv" "$work/$case/txp.lef" $reference > "$work/$case.log"; then
    echo "$case: handoff_check passed"
    status=1
  elif ! grep -qF "$fault" "$work/$case.log"; then
    cat "$work/$case.log"
    echo "$case: handoff_check failed without '$fault'"
    status=1
  elif [ "${case#*_release}" != "$case" ] && grep -F "$work/$case/txp.pins.csv:" "$work/$case.log" | grep -vqF "release pin order"; then
    cat "$work/$case.log"
    echo "$case: a check other than the release pin order failed, so the case does not isolate it"
    status=1
  else
    grep -F "$fault" "$work/$case.log" | head -2
    echo "$case: handoff_check failed, as it must"
  fi
done
exit $status
