#!/bin/sh
# The lockstep of the patched RTL with release 1.1 must fail, at the first
# differing clock, when one more patch makes the patched blend drop the
# start-of-line flag of every output line.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
make --no-print-directory eco-src > "$work/src.log" 2>&1 || { tail -5 "$work/src.log"; echo "eco_lockstep_bad: make eco-src failed"; exit 1; }

# BAD INPUT
blend=rtl/txp_blend.sv
mkdir -p "$work/a/rtl" "$work/b/rtl"
cp "build/eco/src/$blend" "$work/a/$blend"
sed 's/^      out_sol         <= stage_5_sol;$/      out_sol         <= 1'"'"'b0;/' "build/eco/src/$blend" > "$work/b/$blend"
if cmp -s "$work/a/$blend" "$work/b/$blend"; then
  echo "eco_lockstep_bad: no start-of-line register to break in the patched txp_blend.sv"
  exit 1
fi
(cd "$work" && diff -u a/$blend b/$blend > "$work/break.patch") || true

# CHECK
if make --no-print-directory eco-lockstep ECO_BUILD="$work/eco" ECO_LOCKSTEP_RUNS="test=logo,seed=2" \
    ECO_PATCHES="eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch $work/break.patch" > "$work/run.log" 2>&1; then
  echo "eco_lockstep_bad: lockstep passed the broken copy"
  exit 1
fi
if ! grep -m1 'LOCKSTEP MISMATCH' "$work/run.log"; then
  tail -20 "$work/run.log"
  echo "eco_lockstep_bad: lockstep failed, but not on a mismatch"
  exit 1
fi
echo "eco_lockstep_bad: lockstep failed on the broken copy, as it must"
