#!/bin/sh
# The hand-off check must fail on a timing model that lacks one pin, and on a
# fast model with the slow corner's delays, as a model written with several
# corners loaded gets them.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/build/handoff}
model=$views/txp_slow_1p08V_125C.lib
typical=$views/txp_typ_1p20V_25C.lib
fast=$views/txp_fast_1p32V_m40C.lib
for view in "$views/txp.v" "$views/txp.lef" "$model" "$typical" "$fast"; do
  if [ ! -s "$view" ]; then
    echo "missing $view: run make handoff first"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUTS
# The slow model with the pin out_data[0] and its arcs cut out, and the slow
# model's tables under the fast model's name, voltage and temperature
python3 - "$model" "$fast" "$work" <<'PYTHON'
import re
import sys

slow = open(sys.argv[1]).read()
fast = open(sys.argv[2]).read()
start = slow.index('pin("out_data[0]")')
depth = 0
end = slow.index("{", start)
while True:
    if slow[end] == "{":
        depth += 1
    elif slow[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
open(sys.argv[3] + "/txp_slow_1p08V_125C.lib", "w").write(slow[:start] + slow[end + 1:])
header = r"^\s*(library\s*\(|nom_voltage|nom_temperature|nom_process|voltage_map).*$"
fast_header = re.findall(header, fast, re.M)
slow_header = re.findall(header, slow, re.M)
if len(fast_header) != len(slow_header) or len(fast_header) < 4:
    sys.exit("the two models' headers differ in form")
lines = iter(line for line in re.findall(r"^.*$", fast, re.M) if re.match(header, line))
wrong = re.sub(header, lambda match: next(lines), slow, flags=re.M)
open(sys.argv[3] + "/txp_fast_1p32V_m40C.lib", "w").write(wrong)
PYTHON
if grep -q 'pin("out_data\[0\]")' "$work/txp_slow_1p08V_125C.lib"; then
  echo "out_data[0] is still in the bad model"
  exit 1
fi

if cmp -s "$fast" "$work/txp_fast_1p32V_m40C.lib"; then
  echo "the bad fast model is the fast model"
  exit 1
fi

# CHECKS
check="python3 $root/flow/handoff_check.py --netlist $views/txp.v --lef $views/txp.lef --liberty"
$check "$model" --liberty "$typical" --liberty "$fast"
if $check "$work/txp_slow_1p08V_125C.lib"; then
  echo "handoff_check passed a model without out_data[0]"
  exit 1
fi
echo "handoff_check failed on the model without out_data[0], as it must"
if $check "$model" --liberty "$typical" --liberty "$work/txp_fast_1p32V_m40C.lib"; then
  echo "handoff_check passed a fast model with the slow corner's delays"
  exit 1
fi
echo "handoff_check failed on the fast model with the slow corner's delays, as it must"
