#!/bin/sh
# The lockstep of the hard-key RTL with release 1.2 must fail in two cases,
# each made by one more patch. In near_ramp, release 1.2's copy keys the low
# pixel of the third line under an unprotected block with the ramp, one
# line past the pairs left out, so the lockstep must stop on a mismatch.
# In wide_mask, release 1.2's copy swaps the ramp's two weights and the
# model also names the ramp pairs of protected blocks outside the window,
# which would hide them; the bench's own check of the named pairs must fail
# the run.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
[ -f eco/metal/rtl.patch ] || { echo "metal_lockstep_bad: no hard-key RTL in eco/metal/rtl.patch"; exit 1; }
make --no-print-directory eco-src metal-src > "$work/src.log" 2>&1 || { tail -5 "$work/src.log"; echo "metal_lockstep_bad: make eco-src metal-src failed"; exit 1; }
eco_patches="eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch"
metal_patches=$eco_patches
for name in rtl model bench cases; do
  if [ -f eco/metal/$name.patch ]; then
    metal_patches="$metal_patches eco/metal/$name.patch"
  fi
done

# $1 case, $2 file, $3 its copy, $4 sed expression, $5 patch written
one_patch() {
  mkdir -p "$work/$1/a/$(dirname $2)" "$work/$1/b/$(dirname $2)"
  cp "$3" "$work/$1/a/$2"
  sed "$4" "$3" > "$work/$1/b/$2"
  if cmp -s "$work/$1/a/$2" "$work/$1/b/$2"; then
    echo "metal_lockstep_bad: $1: nothing to change in $2"
    exit 1
  fi
  (cd "$work/$1" && diff -u a/$2 b/$2 > "$5") || true
}

# $1 case, $2 extra patch of release 1.2's copy, $3 extra patch of the hard key's copy
run_case() {
  if make --no-print-directory metal-lockstep ECO_BUILD="$work/$1/eco" ECO_PATCHES="$eco_patches $2" \
      METAL_BUILD="$work/$1/metal" METAL_PATCHES="$metal_patches $3" METAL_LOCKSTEP_RUNS="test=osd,seed=13" \
      > "$work/$1.log" 2>&1; then
    echo "metal_lockstep_bad: $1: the lockstep passed"
    exit 1
  fi
}

# NEAR THE RAMP
blend=rtl/txp_blend.sv
one_patch near_ramp $blend build/eco/src/$blend \
  's/^  assign distance_2_low  = (slot == 3.d7 \&\& right_open) || (in_row == 4.d1 \&\& up_open)/  assign distance_2_low  = (slot == 3'"'"'d7 \&\& right_open) || ((in_row == 4'"'"'d1 || in_row == 4'"'"'d2) \&\& up_open)/' \
  "$work/near_ramp.patch"
run_case near_ramp "$work/near_ramp.patch" ""
if ! grep -m1 'LOCKSTEP MISMATCH' "$work/near_ramp/metal/lockstep/test_osd-seed_13.log"; then
  tail -20 "$work/near_ramp.log"
  echo "metal_lockstep_bad: near_ramp: the lockstep failed, but not on a mismatch"
  exit 1
fi
echo "metal_lockstep_bad: near_ramp: the lockstep stopped on the pixel next to the ramp, as it must"

# TOO WIDE A MASK
one_patch wide_mask $blend build/eco/src/$blend \
  's/return distance_1 ? KEY_ONE : distance_2 ? KEY_THREE : KEY_FULL;/return distance_1 ? KEY_THREE : distance_2 ? KEY_ONE : KEY_FULL;/' \
  "$work/swap.patch"
model=model/txp_model_pkg.sv
one_patch wide_mask $model build/metal/src/$model \
  's/^      if (!protect\[r\]\[c\] || !window_block\[r\]\[c\])$/      if (!protect[r][c])/' "$work/wide.patch"
run_case wide_mask "$work/swap.patch" "$work/wide.patch"
log="$work/wide_mask/metal/lockstep/test_osd-seed_13.log"
if grep -q 'LOCKSTEP MISMATCH' "$log" || ! grep -m1 'outside the window a ramp pair' "$log"; then
  tail -20 "$work/wide_mask.log"
  echo "metal_lockstep_bad: wide_mask: the run did not fail on the bench's check of the named pairs alone"
  exit 1
fi
echo "metal_lockstep_bad: wide_mask: the run failed on the named pairs outside the window, as it must"
