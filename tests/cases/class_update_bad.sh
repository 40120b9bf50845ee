#!/bin/sh
# The classifier's update check must fail the workload run on two copies of
# the RTL: one whose statistics enter stage 1 three clocks late, so that each
# block takes 9 clocks, and one whose prefetch of the next history word starts
# at the last block of the current word, so that the word is still in flight
# when its first block needs it. The script passes only if the run fails with
# the check's own message in both.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)

# The design's RTL, the patched copy that design.json names
make -s -C "$root" repair-src > /dev/null
rtl=$root/$(cd "$root" && python3 -c 'import json, os; print(os.path.dirname(json.load(open("design.json"))["files"][0]))')
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# LONGER UPDATE
mkdir -p "$work/longer"
cp -r "$rtl" "$work/longer/rtl"
sed -i \
  -e 's/^  logic        stage1_valid;$/&\n  logic [2:0]  stage1_delay;/' \
  -e "s/^      stage1_valid <= 1'b0;$/&\n      stage1_delay <= '0;/" \
  -e 's/^      stage1_valid <= blk_valid & frame_new_pair;$/      stage1_delay <= {stage1_delay[1:0], blk_valid \& frame_new_pair};\n      stage1_valid <= stage1_delay[2];/' \
  "$work/longer/rtl/txp_classify.sv"

# LATE PREFETCH
mkdir -p "$work/late"
cp -r "$rtl" "$work/late/rtl"
sed -i "s/end else if (word_advance && stage3_col\[6:3\] != LAST_WORD) begin/end else if (stage3_valid \&\& stage3_col[2:0] == 3'd7 \&\& stage3_col[6:3] != LAST_WORD) begin/" \
  "$work/late/rtl/txp_classify.sv"

# RUNS
for case in longer late; do
  case $case in
    longer) changes=4; message='over 8 clocks' ;;
    late) changes=1; message='not captured before its first block' ;;
  esac
  found=$(diff "$rtl/txp_classify.sv" "$work/$case/rtl/txp_classify.sv" | grep -c '^>' || true)
  if [ "$found" -ne "$changes" ]; then
    echo "class_update_bad: $case: the edit of txp_classify.sv did not apply ($found of $changes lines)"
    status=1
    continue
  fi
  if make --no-print-directory -C "$root/tb" verilator RUNS=test=workload,seed=1 RTL_DIR="$work/$case" \
      BUILD="$work/$case/bench" > "$work/$case/make.log" 2>&1; then
    echo "class_update_bad: $case: the workload run passed"
    status=1
    continue
  fi
  log="$work/$case/bench/verilator/test_workload-seed_1.log"
  if [ ! -f "$log" ] || ! grep -q "$message" "$log"; then
    echo "class_update_bad: $case: the run failed without the check's message"
    tail -5 "$work/$case/make.log"
    status=1
    continue
  fi
  echo "class_update_bad: $case: the check failed as it must:"
  grep -m1 "$message" "$log"
done
exit $status
