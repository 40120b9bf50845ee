#!/bin/sh
# The hand-off check must fail on a timing model that lacks one pin.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
views=${1:-$root/build/handoff}
model=$views/txp_slow_1p08V_125C.lib
for view in "$views/txp.v" "$views/txp.lef" "$model"; do
  if [ ! -s "$view" ]; then
    echo "missing $view: run make handoff first"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUT
# The slow model with the pin out_data[0] and its arcs cut out
python3 - "$model" "$work/txp_slow_1p08V_125C.lib" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("out_data[0]")')
depth = 0
end = text.index("{", start)
while True:
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
    end += 1
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
PYTHON
if grep -q 'pin("out_data\[0\]")' "$work/txp_slow_1p08V_125C.lib"; then
  echo "out_data[0] is still in the bad model"
  exit 1
fi

# CHECK
check="python3 $root/flow/handoff_check.py --netlist $views/txp.v --lef $views/txp.lef --liberty"
$check "$model"
if $check "$work/txp_slow_1p08V_125C.lib"; then
  echo "handoff_check passed a model without out_data[0]"
  exit 1
fi
echo "handoff_check failed on the model without out_data[0], as it must"
