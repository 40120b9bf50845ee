#!/bin/sh
# The lockstep run must fail, at the first differing clock, on a copy of the
# RTL whose blend drops the start-of-line flag of every output line.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUT
cp -r "$root/rtl" "$work/rtl"
sed -i 's/^      out_sol         <= stage_5_sol;$/      out_sol         <= 1'"'"'b0;/' "$work/rtl/txp_blend.sv"
if cmp -s "$root/rtl/txp_blend.sv" "$work/rtl/txp_blend.sv"; then
  echo "no start-of-line register to break in txp_blend.sv"
  exit 1
fi

# CHECK
if make --no-print-directory -C "$root/tb" lockstep RTL_DIR="$work" LOCKSTEP_DIR="$work/lockstep" \
    RUNS="test=workload,seed=1" > "$work/run.log" 2>&1; then
  echo "lockstep passed the broken copy"
  exit 1
fi
if ! grep -m1 'LOCKSTEP MISMATCH' "$work/run.log"; then
  tail -20 "$work/run.log"
  echo "lockstep failed, but not on a mismatch"
  exit 1
fi
echo "lockstep failed on the broken copy, as it must"
