#!/bin/sh
# The checks that count flops must fail on a spare flop with an input left
# untied, on one whose clock pin is moved to a clock net of the design, and
# on one whose output stub another spare's input reads.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/spares/base/final.v}
spare=${2:-spare_05_sdfrbpq_0}
status=0

if [ ! -s "$netlist" ]; then
  echo "missing $netlist: run make spares first"
  exit 1
fi

# BAD COPIES
# untied: the spare flop's D pin is left open
# clocked: its CLK pin joins the first leaf net of the pix_clk tree
# read: input A of a NAND spare of the same cluster moves to its output stub
work=$root/build/spare_checks_bad
rm -rf "$work"
mkdir -p "$work/untied" "$work/clocked" "$work/read"
python3 - "$netlist" "$work" "$spare" <<'PYTHON' || exit 1
import re
import sys
source, work, spare = sys.argv[1:]
text = open(source).read()
match = re.search(r"sg13g2_sdfrbpq_1 " + spare + r" \((.*?)\);", text, flags=re.S)
leaf = re.search(r"\bclknet_leaf_\d+_pix_clk\b", text)
if not match or not leaf:
    sys.exit(f"no spare flop {spare} or no pix_clk leaf in {source}")
for case, pin, net in (("untied", "D", None), ("clocked", "CLK", leaf.group(0))):
    pins = re.sub(r"\." + pin + r"\([^)]*\)", "" if net is None else f".{pin}({net})", match.group(1))
    pins = re.sub(r"^\s*,\s*|,\s*(?=,)|,\s*$", "", pins.strip())
    if pins == match.group(1).strip():
        sys.exit(f"{case}: pin {pin} of {spare} not found")
    print(f"{case}: {spare} ({pins.split(chr(10))[0]} ...)")
    open(f"{work}/{case}/final.v", "w").write(text[:match.start(1)] + pins + text[match.end(1):])
stub = re.search(r"\.Q\((\S+?)\)", match.group(1))
nand = re.search(r"sg13g2_nand2_1 " + spare.rsplit("_", 2)[0] + r"_nand2_0 \((.*?)\);", text, flags=re.S)
if not stub or not stub.group(1).endswith("_out") or not nand:
    sys.exit(f"read: no output stub of {spare} or no NAND spare beside it")
pins = re.sub(r"\.A\([^)]*\)", f".A({stub.group(1)})", nand.group(1), count=1)
print(f"read: {stub.group(1)} on input A of {spare.rsplit('_', 2)[0]}_nand2_0")
open(f"{work}/read/final.v", "w").write(text[:nand.start(1)] + pins + text[nand.end(1):])
PYTHON

# CHECKS
# Each check runs on both copies and must fail on each.
expect_failure() {
  if "$@" > "$log" 2>&1; then
    echo "$case: $check passed on the bad netlist"
    status=1
  else
    echo "$case: $check failed, as it must: $(grep -E 'FAIL|PROBLEM' "$log" | head -1)"
  fi
}

for case in untied clocked read; do
  copy=$work/$case/final.v
  check=scan-check log=$work/$case/scan.log
  expect_failure make -s -C "$root" -f tools/sim.mk scan-check SCAN_NETLIST="$copy" SCAN_DIR="$work/$case/scan"
  check=gated-registers log=$work/$case/gated.log
  expect_failure make -s -C "$root/flow" gated-registers GATED_NETLIST="$copy" GATED_DIR="$work/$case/gated"
  check=reset-x log=$work/$case/reset_x.log
  expect_failure make -s -C "$root" -f tools/sim.mk reset-x RESET_X_NETLIST="$copy" RESET_X_DIR="$work/$case/reset_x"
done

exit $status
