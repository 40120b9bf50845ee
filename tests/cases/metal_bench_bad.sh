#!/bin/sh
# The osd run of the bench patched for the hard key must fail on the
# hard-key RTL with the model of release 1.2, whose window blocks keep the
# ramp. It must fail on the comparison with the RTL and on the bench's own
# check of window pairs at offset 0. The model's copy is one more patch
# after the hard key's own.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
[ -f eco/metal/rtl.patch ] || { echo "metal_bench_bad: no hard-key RTL in eco/metal/rtl.patch"; exit 1; }
make --no-print-directory metal-src > "$work/src.log" 2>&1 || { tail -5 "$work/src.log"; echo "metal_bench_bad: make metal-src failed"; exit 1; }
patches="eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch"
for name in rtl model bench cases; do
  if [ -f eco/metal/$name.patch ]; then
    patches="$patches eco/metal/$name.patch"
  fi
done

# BAD INPUT
model=model/txp_model_pkg.sv
mkdir -p "$work/a/model" "$work/b/model"
cp "build/metal/src/$model" "$work/a/$model"
sed '/^      if (protect\[r\]\[c\] && window_block\[r\]\[c\])$/,/^        return 4;$/d' "build/metal/src/$model" > "$work/b/$model"
if cmp -s "$work/a/$model" "$work/b/$model"; then
  echo "metal_bench_bad: no hard key to take out of the patched model"
  exit 1
fi
(cd "$work" && diff -u a/$model b/$model > "$work/ramp.patch") || true

# CHECK
if make --no-print-directory metal-bench METAL_BUILD="$work/metal" METAL_RUNS="test=osd,seed=13" \
    METAL_PATCHES="$patches $work/ramp.patch" > "$work/run.log" 2>&1; then
  echo "metal_bench_bad: the osd run passed with release 1.2's ramp on window blocks"
  exit 1
fi
log="$work/metal/bench/verilator/test_osd-seed_13.log"
for text in ': out_data .* expected' 'from offset 0'; do
  if [ ! -f "$log" ] || ! grep -q -- "$text" "$log"; then
    tail -5 "$work/run.log"
    echo "metal_bench_bad: the osd run did not fail with '$text'"
    exit 1
  fi
  grep -m1 -- "$text" "$log"
done
echo "metal_bench_bad: the osd run failed with release 1.2's ramp on window blocks, as it must"
