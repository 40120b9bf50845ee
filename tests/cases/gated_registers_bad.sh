#!/bin/sh
# The gated-register count must fail on a register whose clock net is cut,
# and on a cell that no Liberty file describes.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/final.v}
if [ ! -s "$netlist" ]; then
  echo "missing $netlist: run make final first"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUTS
# The first scan flop's clock pin moves to a net that nothing drives, and
# the first two-input NAND becomes a cell of no library.
awk '!done && /sg13g2_sdfrbpq_1 / { cut = 1 }
  cut && sub(/\.CLK\([^)]*\)/, ".CLK(cut_clock)") { print "cut:", $0 > "/dev/stderr"; cut = 0; done = 1 }
  { print }' "$netlist" > "$work/cut.v"
grep -q 'CLK(cut_clock)' "$work/cut.v"
sed '0,/ sg13g2_nand2_1 / s// sg13g2_nand2_9 /' "$netlist" > "$work/unknown.v"
grep -q ' sg13g2_nand2_9 ' "$work/unknown.v"

# CHECKS
status=0
for case in cut unknown; do
  if make --no-print-directory -s -C "$root/flow" gated-registers GATED_NETLIST="$work/$case.v" \
      GATED_DIR="$work/$case" > "$work/$case.log" 2>&1; then
    echo "gated_registers passed the $case netlist"
    status=1
  else
    grep FAIL "$work/$case.log"
  fi
done
if [ $status -eq 0 ]; then
  echo "gated_registers failed on both bad netlists, as it must"
fi
exit $status
