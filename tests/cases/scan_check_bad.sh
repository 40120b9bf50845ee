#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/placed.v}
status=0

if [ ! -f "$netlist" ]; then
  echo "missing $netlist"
  exit 1
fi

# $1 name, $2 pin, $3 and $4 the occurrences of the pin to change, $5 new net
# of the first one (empty for a swap of the two)
run_case() {
  work=$root/build/scan_check_bad/$1
  rm -rf "$work"
  mkdir -p "$work"
  python3 - "$netlist" "$work/placed.v" "$2" "$3" "$4" "$5" <<'PYTHON' || { status=1; return; }
import re
import sys
source, target, pin, first, second, new_net = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)")
found = list(pattern.finditer(text))
one, two = found[int(first)], found[int(second)]
left, right = one.group(1), (new_net or two.group(1))
print(f"{pin} of occurrence {first}: {left.strip()} -> {right.strip()}")
if not new_net:
    print(f"{pin} of occurrence {second}: {right.strip()} -> {left.strip()}")
    text = text[:two.start(1)] + left + text[two.end(1):]
text = text[:one.start(1)] + right + text[one.end(1):]
open(target, "w").write(text)
PYTHON
  if make -s -C "$root" -f tools/sim.mk scan-check SCAN_NETLIST="$work/placed.v" SCAN_DIR="$work"; then
    echo "$1: scan check passed on the broken netlist"
    status=1
  else
    echo "$1: scan check failed on the broken netlist, as it must"
  fi
}

# BROKEN COPIES
# Each copy must fail the check. A swap of two SCD nets is seen by the trace,
# and an SCE tied low only by the shift.
run_case scd_swap SCD 1000 3000 ""
run_case sce_low SCE 2000 2000 "1'b0"

exit $status
