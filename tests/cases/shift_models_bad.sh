#!/bin/sh
# The hand-off check must fail on a shift model that lacks the pin scan_in[0],
# and on a fast shift model with the slow corner's delays.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/build/handoff}
slow=$views/txp_shift_slow_1p08V_125C.lib
fast=$views/txp_shift_fast_1p32V_m40C.lib
for view in "$views/txp.v" "$views/txp.lef" "$views/txp_slow_1p08V_125C.lib" "$slow" "$fast"; do
  if [ ! -s "$view" ]; then
    echo "missing $view: run make handoff first"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD MODELS
# The slow shift model without scan_in[0], and its tables under the fast
# shift model's library name, voltage and temperature
python3 - "$slow" "$fast" "$work" <<'PYTHON'
import re
import sys

slow = open(sys.argv[1]).read()
fast = open(sys.argv[2]).read()
start = slow.index('pin("scan_in[0]")')
depth = 0
end = slow.index("{", start)
while True:
    depth += {"{": 1, "}": -1}.get(slow[end], 0)
    if depth == 0:
        break
    end += 1
open(sys.argv[3] + "/txp_shift_slow_1p08V_125C.lib", "w").write(slow[:start] + slow[end + 1:])
header = r"^\s*(library\s*\(|nom_voltage|nom_temperature|nom_process|voltage_map).*$"
fast_header = [line for line in re.findall(r"^.*$", fast, re.M) if re.match(header, line)]
if len(fast_header) != len(re.findall(header, slow, re.M)) or len(fast_header) < 4:
    sys.exit("the two models' headers differ in form")
lines = iter(fast_header)
open(sys.argv[3] + "/txp_shift_fast_1p32V_m40C.lib", "w").write(
    re.sub(header, lambda match: next(lines), slow, flags=re.M))
PYTHON
if grep -q 'pin("scan_in\[0\]")' "$work/txp_shift_slow_1p08V_125C.lib"; then
  echo "scan_in[0] is still in the bad model"
  exit 1
fi

# CHECKS
check="python3 $root/flow/handoff_check.py --netlist $views/txp.v --lef $views/txp.lef
  --liberty $views/txp_slow_1p08V_125C.lib --shift-liberty"
$check "$slow" --shift-liberty "$fast"
if $check "$work/txp_shift_slow_1p08V_125C.lib" --shift-liberty "$fast"; then
  echo "handoff_check passed a shift model without scan_in[0]"
  exit 1
fi
echo "handoff_check failed on the shift model without scan_in[0], as it must"
if $check "$slow" --shift-liberty "$work/txp_shift_fast_1p32V_m40C.lib"; then
  echo "handoff_check passed a fast shift model with the slow corner's delays"
  exit 1
fi
echo "handoff_check failed on the fast shift model with the slow corner's delays, as it must"
