#!/bin/sh
# The spare report must fail on a layout that lacks one spare of a master,
# on one with a spare input cut from its tie, on one whose tie net has a
# wire on Metal5, on one whose output stub lost its Via1, and on one whose
# stub landing is shorter than the Metal2 minimum area allows.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
outline=${1:-base}
definition=$root/build/spares/$outline/final.def
status=0

if [ ! -s "$definition" ]; then
  echo "missing $definition: run make spares first"
  exit 1
fi

# BAD COPIES
work=$root/build/spares_report_bad
rm -rf "$work"
mkdir -p "$work"
python3 - "$definition" "$work" <<'PYTHON' || exit 1
import re
import sys
source, work = sys.argv[1:]
text = open(source).read()

def write(case, new):
    if new == text:
        sys.exit(f"{case}: nothing changed")
    open(f"{work}/{case}.def", "w").write(new)
    print(f"{case}: written")

# missing: the XOR spare of cluster 05 is taken out with its pins
missing = re.sub(r"\n\s*- spare_05_xor2_0 sg13g2_xor2_1 [^;]*;", "", text)
missing = re.sub(r"\( spare_05_xor2_0 \w+ \)", "", missing)
missing = re.sub(r"^COMPONENTS (\d+)", lambda match: f"COMPONENTS {int(match.group(1)) - 1}", missing, flags=re.M)
write("missing", missing)

# untied: input B of a NAND spare of cluster 05 is cut from its tie net
write("untied", re.sub(r"\( spare_05_nand2_0 B \)", "", text, count=1))

# metal5: a tie net of cluster 05 gets a short wire on Metal5
write("metal5", re.sub(r"(- spare_05_low_0 [^;]*?\+ ROUTED )", r"\1Metal5 ( 1000000 1000000 ) ( 1001000 * )\n      NEW ", text, count=1, flags=re.S))

# novia: the output stub of a NAND spare of cluster 05 loses its Via1
write("novia", re.sub(r"(- spare_05_nand2_1_out [^;]*?)\n\s*NEW Metal1 \( \d+ \d+ \) Via1_\w+", r"\1", text, count=1, flags=re.S))

# short: its Metal2 landing is cut to 0.2 um
def shorten(match):
    x, y, end, rest = match.groups()
    return f"{match.group(0)[:match.start(3) - match.start(0)]}{int(x) + (200 if int(end) > int(x) else -200)}{rest}"
write("short", re.sub(r"- spare_05_nand2_1_out [^;]*?ROUTED Metal2 \( (\d+) (\d+) \) \( (\d+)( \* \))", shorten, text, count=1, flags=re.S))
PYTHON

# CHECKS
for case in missing untied metal5 novia short; do
  if make -s -C "$root/flow/spares" -f spares.mk report BUILD="$root/build" OUTLINE="$outline" \
      REPORT_DEF="$work/$case.def" REPORT_OUT="$work/$case.txt" > "$work/$case.log" 2>&1; then
    echo "$case: the spare report passed the bad layout"
    status=1
  else
    echo "$case: the spare report failed, as it must: $(grep -m1 PROBLEM "$work/$case.log")"
  fi
done
exit $status
