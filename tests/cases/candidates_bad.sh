#!/bin/sh
# The menu run with one scroll candidate must fail on an RTL whose scroll
# estimator lets the zero bin (bin 128) into the pick, as the plan first had
# it (second review, case S5). The run builds a copy of the RTL with that one
# change in a scratch folder and passes only if the bench fails there.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)

# The design's RTL, the patched copy that design.json names
make -s -C "$root" repair-src > /dev/null
rtl=$root/$(cd "$root" && python3 -c 'import json, os; print(os.path.dirname(json.load(open("design.json"))["files"][0]))')
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$rtl" "$work/rtl"
sed -i "s/ && word_bins\[i\].bin != 8'd128//" "$work/rtl/txp_scroll.sv"
if cmp -s "$rtl/txp_scroll.sv" "$work/rtl/txp_scroll.sv"; then
  echo "candidates_bad: the zero-bin exclusion was not found in txp_scroll.sv"
  exit 1
fi
if make --no-print-directory -C "$root/tb" candidates RTL_DIR="$work" BUILD="$work/bench" > "$work/make.log" 2>&1; then
  echo "candidates_bad: the bench passed an RTL that picks the zero bin"
  exit 1
fi
log=$(ls "$work"/bench/verilator_candidates1/test_menu-seed_4.log 2>/dev/null || true)
if [ -z "$log" ] || ! grep -q ' FAIL ' "$log"; then
  echo "candidates_bad: the bench did not run to its checks"
  tail -5 "$work/make.log"
  exit 1
fi
echo "candidates_bad: the bench failed as it must ($(grep -c ' FAIL ' "$log") failed checks shown, first:"
grep -m1 ' FAIL ' "$log"
echo ")"
