#!/bin/sh
# The deep run must fail on an RTL whose history memory 3 never reads (its
# read enable stuck low), because only frames of more than 816 lines reach
# rows 51 to 67. The run builds a copy of the RTL with that one change in a
# scratch folder and passes only if the deep run fails there.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)

# The design's RTL, the patched copy that design.json names
make -s -C "$root" repair-src > /dev/null
rtl=$root/$(cd "$root" && python3 -c 'import json, os; print(os.path.dirname(json.load(open("design.json"))["files"][0]))')
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp -r "$rtl" "$work/rtl"

# READ ENABLE OF MEMORY 3 ONLY
sed -i "s/^  parameter int WIDTH = 64,$/&\n  parameter bit READ_STUCK = 1'b0,/" "$work/rtl/txp_sram_sp.sv"
sed -i "0,/\.A_REN       (~write),/s//.A_REN       (READ_STUCK ? 1'b0 : ~write),/" "$work/rtl/txp_sram_sp.sv"
sed -i "s/txp_sram_sp #(.WORDS(256), .WIDTH(64)) u_history_3 (/txp_sram_sp #(.WORDS(256), .WIDTH(64), .READ_STUCK(1'b1)) u_history_3 (/" \
  "$work/rtl/txp_classify.sv"
if ! grep -q "READ_STUCK ? 1'b0 : ~write" "$work/rtl/txp_sram_sp.sv" || ! grep -q "READ_STUCK(1'b1)) u_history_3" "$work/rtl/txp_classify.sv"; then
  echo "history_read_bad: the read enable or the instance of history memory 3 was not found"
  exit 1
fi

if make --no-print-directory -C "$root/tb" extra RTL_DIR="$work" BUILD="$work/bench" > "$work/make.log" 2>&1; then
  echo "history_read_bad: the deep run passed an RTL whose history memory 3 never reads"
  exit 1
fi
log="$work/bench/verilator/test_deep-seed_12.log"
if [ ! -f "$log" ] || ! grep -q ' FAIL ' "$log"; then
  echo "history_read_bad: the deep run did not reach its checks"
  tail -5 "$work/make.log"
  exit 1
fi
echo "history_read_bad: the deep run failed as it must ($(grep -c ' FAIL ' "$log") failed checks shown, first:"
grep -m1 ' FAIL ' "$log"
echo ")"
