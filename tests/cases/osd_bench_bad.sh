#!/bin/sh
# The osd run of the patched bench must fail on two copies of the patched
# model: one that never sets the window, and one whose window blocks keep the
# gather offset of their history class. The second must also fail on the
# bench's own check of window pairs at offset 0, not only on the comparison
# with the RTL. Each copy is one more patch after the ECO's own.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
make --no-print-directory eco-src > "$work/src.log" 2>&1 || { tail -5 "$work/src.log"; echo "osd_bench_bad: make eco-src failed"; exit 1; }
model=model/txp_model_pkg.sv

# $1 name, $2 sed expression on the patched model, $3 text that the run's log must hold
run_case() {
  mkdir -p "$work/$1/a/model" "$work/$1/b/model"
  cp "build/eco/src/$model" "$work/$1/a/$model"
  sed "$2" "build/eco/src/$model" > "$work/$1/b/$model"
  if cmp -s "$work/$1/a/$model" "$work/$1/b/$model"; then
    echo "osd_bench_bad: $1: nothing to change in the patched model"
    exit 1
  fi
  (cd "$work/$1" && diff -u a/$model b/$model > "$work/$1.patch") || true
  if make --no-print-directory eco-bench ECO_BUILD="$work/$1/eco" ECO_RUNS="test=osd,seed=13" \
      ECO_PATCHES="eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch $work/$1.patch" > "$work/$1.log" 2>&1; then
    echo "osd_bench_bad: $1: the osd run passed"
    exit 1
  fi
  log="$work/$1/eco/bench/verilator/test_osd-seed_13.log"
  if [ ! -f "$log" ] || ! grep -q -- "$3" "$log"; then
    tail -5 "$work/$1.log"
    echo "osd_bench_bad: $1: the osd run did not fail with '$3'"
    exit 1
  fi
  echo "osd_bench_bad: $1: the osd run failed as it must, first:"
  grep -m1 -- "$3" "$log"
}

run_case no_window 's/window_block\[r\]\[c\] = in_window(r, c, active);/window_block[r][c] = 0;/' ' FAIL '
run_case history_offset 's/if (window_block\[r\]\[c\] || protect_byte\[r\]\[c\]\[7:6\] == 1)/if (protect_byte[r][c][7:6] <= 1)/' \
  'from offset 0'
