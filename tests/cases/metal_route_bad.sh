#!/bin/sh
# The metal-only route's checks must fail on a list of changed nets that
# leaves one out, on a layout whose held net or supply strap moved, and on
# a router that left a violation. The inputs are those of the base self test.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
test_dir=${1:-$root/build/metal_test/eco_base}
start=${2:-$root/build/eco/base/final.def}
for file in "$start" "$test_dir/patched.def" "$test_dir/changed_nets.txt" "$test_dir/pin_shapes.txt" \
    "$test_dir/routed.def" "$test_dir/route_held.txt" "$test_dir/routed_check.txt"; do
  if [ ! -s "$file" ]; then
    echo "missing $file: run make -f flow/metal/route.mk selftest-base first"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
failures=0

# A check must fail with its own FAIL lines, not for another reason.
failed() {
  if ! grep '^FAIL' "$work/report.txt"; then
    echo "the check failed without a FAIL line:"
    tail -5 "$work/report.txt"
    failures=$((failures + 1))
  fi
}

# LIST WITHOUT ONE CHANGED NET
sed 1d "$test_dir/changed_nets.txt" > "$work/changed_nets.txt"
if python3 "$root/flow/metal/route_input.py" "$start" "$test_dir/patched.def" "$work/changed_nets.txt" \
    --lef "$lef" --pin-shapes "$test_dir/pin_shapes.txt" --changes "$work/pin_changes.txt" \
    --route-input "$work/route_input.def" > "$work/report.txt" 2>&1; then
  echo "route_input passed a list without $(head -1 "$test_dir/changed_nets.txt")"
  failures=$((failures + 1))
else
  failed
fi

# MOVED HELD NET AND SUPPLY STRAP
# The first held net's first wire and the first Metal5 strap move by one
# database unit.
held=$(awk 'NR == FNR { changed[$1]; next } /^NETS/ { nets = 1; next }
  nets && /^    - / && !($2 in changed) { print $2; exit }' "$test_dir/changed_nets.txt" "$test_dir/routed.def")
awk -v held="$held" '
  /^SPECIALNETS/ { special = 1 }
  special && !strap && $2 == "ROUTED" && $3 == "Metal5" && $8 == "(" { $9 = $9 + 1; $0 = "      " $0; strap = 1 }
  /^NETS/ { special = 0; nets = 1 }
  nets && $2 == held { inside = 1 }
  inside && !moved && $1 == "NEW" && $3 == "(" && $7 == "(" { $4 = $4 + 1; $0 = "      " $0; moved = 1 }
  { print }' "$test_dir/routed.def" > "$work/routed.def"
diff "$test_dir/routed.def" "$work/routed.def" | grep '^>' || true
if python3 "$root/flow/metal/layer_changes.py" --lef "$lef" --start "$start" --routed "$work/routed.def" \
    --changed "$test_dir/changed_nets.txt" --checks "$test_dir/route_held.txt" "$test_dir/routed_check.txt" \
    --out "$work/report.txt" > "$work/report.log" 2>&1; then
  echo "layer_changes passed a moved held net and supply strap"
  failures=$((failures + 1))
else
  failed
fi

# ROUTER VIOLATION
sed 's/^drc 0$/drc 2/' "$test_dir/route_held.txt" > "$work/route_held.txt"
if python3 "$root/flow/metal/layer_changes.py" --lef "$lef" --start "$start" --routed "$test_dir/routed.def" \
    --changed "$test_dir/changed_nets.txt" --checks "$work/route_held.txt" "$test_dir/routed_check.txt" \
    --out "$work/report.txt" > "$work/report.log" 2>&1; then
  echo "layer_changes passed a route with 2 violations"
  failures=$((failures + 1))
else
  failed
fi

if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "the metal-only route's checks failed on every bad input, as they must"
