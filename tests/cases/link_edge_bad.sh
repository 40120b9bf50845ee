#!/bin/sh
# The link's edge check must fail the reset_alone run on a copy of the RTL
# whose inbound port register is cleared by me_reset_n again, as in release
# 1.3, so that me_rst_n changes it between clock edges. The script passes
# only if the run fails with the check's own message.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)

# The design's RTL, the patched copy that design.json names
make -s -C "$root" repair-src > /dev/null
rtl=$root/$(cd "$root" && python3 -c 'import json, os; print(os.path.dirname(json.load(open("design.json"))["files"][0]))')
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# PORT REGISTER WITH ITS OLD RESET
mkdir -p "$work/reset"
cp -r "$rtl" "$work/reset/rtl"
python3 - "$work/reset/rtl/txp_link.sv" <<'EDIT'
import sys
path = sys.argv[1]
text = open(path).read()
old = """  always_ff @(posedge me_clk) begin
    port_valid <= port_accept;
    port_data <= vec_in_data;
  end
"""
new = """  always_ff @(posedge me_clk or negedge me_reset_n) begin
    if (!me_reset_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
    end else begin
      port_valid <= port_accept;
      port_data <= vec_in_data;
    end
  end
"""
if text.count(old) != 1:
    sys.exit("link_edge_bad: the port register of txp_link.sv was not found")
open(path, "w").write(text.replace(old, new))
EDIT

# RUN
run=test=reset_alone,seed=9,verilator+rand+reset+2,verilator+seed+9
message='changed between clock edges'
if make --no-print-directory -C "$root/tb" verilator RUNS=$run RTL_DIR="$work/reset" \
    BUILD="$work/reset/bench" > "$work/reset/make.log" 2>&1; then
  echo "link_edge_bad: the reset_alone run passed"
  exit 1
fi
log=$(ls "$work"/reset/bench/verilator/test_reset_alone*.log 2>/dev/null | head -1)
if [ -z "$log" ] || ! grep -q "$message" "$log"; then
  echo "link_edge_bad: the run failed without the check's message"
  tail -5 "$work/reset/make.log"
  exit 1
fi
echo "link_edge_bad: the check failed as it must:"
grep -m1 "$message" "$log"
