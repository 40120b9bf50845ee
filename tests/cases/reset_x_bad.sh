#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# The design's RTL, the patched copy that design.json names
make -s -C "$root" repair-src > /dev/null
rtl=$root/$(cd "$root" && python3 -c 'import json, os; print(os.path.dirname(json.load(open("design.json"))["files"][0]))')
status=0

# $1 name, then pairs of file and sed expression
run_case() {
  name=$1
  shift
  work=$root/build/reset_x_bad/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp "$rtl"/*.sv "$work/rtl/"
  while [ $# -gt 0 ]; do
    cp "$work/rtl/$1" "$work/before.sv"
    sed -i "$2" "$work/rtl/$1"
    if cmp -s "$work/rtl/$1" "$work/before.sv"; then
      echo "$name: guard not found in $1"
      status=1
      return
    fi
    diff "$work/before.sv" "$work/rtl/$1"
    shift 2
  done
  if make -s -C "$root" -f tools/sim.mk reset-x RESET_X_RTL_DIR="$work" RESET_X_DIR="$work"; then
    echo "$name: reset run passed on the unguarded copy"
    status=1
  else
    echo "$name: reset run failed on the unguarded copy, as it must"
  fi
}

# UNGUARDED COPIES
# Each copy of the RTL lacks a guard that keeps unknown SRAM contents off the
# outputs, and the reset run must fail on it.

# UNWRITTEN HISTORY ROWS READ AS THEY ARE
run_case row_written \
  txp_classify.sv "s/assign read_word = capture_written ? \(history_capture\[capture_bank\]\) : 64'd0;/assign read_word = \1;/"

# THE SAME COPY AS A NETLIST
# The RTL run sees the unknown history only as lost locks, because an if on an
# unknown takes its else branch. The synthesized copy shows the unknown at
# the link outputs.
work=$root/build/reset_x_bad/row_written
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if ! make -s -C "$root" -f tools/tools.mk THREADS=4 SYNTH_DIR="$work/synth" \
    RTL_FILES="$(for file in $files; do printf '%s ' "$work/rtl/$(basename $file)"; done)" "$work/synth/txp.v" > "$work/synth.log" 2>&1; then
  echo "row_written_netlist: synthesis of the unguarded copy failed"
  tail -5 "$work/synth.log"
  status=1
elif make -s -C "$root" -f tools/sim.mk reset-x RESET_X_NETLIST="$work/synth/txp.v" RESET_X_DIR="$work/netlist"; then
  echo "row_written_netlist: reset run passed on the unguarded netlist"
  status=1
else
  echo "row_written_netlist: reset run failed on the unguarded netlist, as it must"
fi

# GATHERED PIXELS MULTIPLIED BY THEIR WEIGHT INSTEAD OF SELECTED
# The window's zero for an unusable gather and the blend's select are both
# taken away, since either alone keeps the bank outputs off the sum.
run_case gather_select \
  txp_window.sv "/gathered_data <= next_pair;/{n;n;s/gathered_data <= '0;/gathered_data <= mean_pair;/}" \
  txp_blend.sv "s/<= weight == KEY_ONE || weight == KEY_FULL ? gathered_value : interpolated;/<= 10'(gathered_value * (weight == KEY_ONE || weight == KEY_FULL) + interpolated * !(weight == KEY_ONE || weight == KEY_FULL));/"

exit $status
