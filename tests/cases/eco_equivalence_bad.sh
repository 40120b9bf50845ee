#!/bin/sh
# The equivalence of the patched netlist must fail where a clock-gate enable
# keeps a wrong rule, as a cone copy of register inputs alone would leave it.
# The bad netlist is the base outline's patched netlist with the shadow
# gate's enable moved to the staging gate's enable net.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/eco/base/1_patched.v
if [ ! -s "$netlist" ]; then
  echo "missing $netlist: run make eco-logic first"
  exit 1
fi
work=$root/build/eco_equivalence_bad
rm -rf "$work"
mkdir -p "$work/eco/bad"

# BAD NETLIST
staging=$(grep -A0 ' sg13g2_slgcp_1 \\u_config.u_staging_gate.u_cell ' "$netlist" | sed -n 's/.*\.GATE(\([^)]*\)).*/\1/p')
[ -n "$staging" ]
sed "/ sg13g2_slgcp_1 \\\\u_config.u_shadow_gate.u_cell / s/\.GATE([^)]*)/.GATE($staging)/" "$netlist" \
  > "$work/eco/bad/1_patched.v"
grep -A0 ' sg13g2_slgcp_1 \\u_config.u_shadow_gate.u_cell ' "$work/eco/bad/1_patched.v" | grep -q "GATE($staging)"

# CHECK
# The patched netlist stands as made, so only the proof runs.
if make --no-print-directory -C "$root/flow/eco" -f logic.mk equiv BUILD="$work" OUTLINE=bad \
    NEW_NETLIST="$root/build/eco/synth/txp.v" -o "$work/eco/bad/1_patched.v" > "$work/check.log" 2>&1; then
  echo "equivalence passed the bad netlist"
  exit 1
fi
grep -E 'Verdict|equivalence: FAIL' "$work/check.log"
echo "equivalence failed on the netlist with the shadow gate on the staging gate's enable, as it must"
