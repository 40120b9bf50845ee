#!/bin/sh
# Fails when a tool or kit that the build needs is missing.
set -eu
for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator yosys klayout python3 make; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
test -n "${FLOW_HOME:-}" && test -d "$FLOW_HOME" || { echo "FLOW_HOME is not set"; exit 1; }
test -n "${PDK_ROOT:-}" && test -d "$PDK_ROOT/ihp-sg13g2" || { echo "PDK_ROOT has no ihp-sg13g2"; exit 1; }
echo "tools present"
