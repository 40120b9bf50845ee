#!/bin/sh
# The test-net report must fail where a net of the scan_en tree is over its
# slew limit, here under a design-wide limit of 0.5 ns.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:-$root/build/flow/final.def}
if [ ! -s "$layout" ]; then
  echo "missing $layout: run make final first"
  exit 1
fi
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUT
# The functional constraints with a slew limit that the tree's longest
# nets exceed
cp "$root"/constraints/*.sdc "$work"
echo "set_max_transition 0.5 [current_design]" >> "$work/txp_func.sdc"

# CHECK
if make --no-print-directory -s -C "$root/flow" test-nets TEST_NETS_DEF="$layout" \
    TEST_NETS_SDC="$work/txp_func.sdc" TEST_NETS_DIR="$work/report" > "$work/make.log" 2>&1; then
  echo "test_nets passed a tree over its slew limit"
  exit 1
fi
grep -m 3 '^FAIL' "$work/report/test_nets.txt"
echo "test_nets failed on the tree over its slew limit, as it must"
