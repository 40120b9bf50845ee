#!/usr/bin/env bash
# Usage: tools/eqcheck/pairs.sh WORK, with WORK/inputs/miter.v and
# WORK/inputs/zero.v written by the caller (module miter, one output for each
# pair of nets, high where the pair differs, and the same ports tied low).
# Exit 0: every output is constant 0. Exit 1: some output differs, and
# WORK/differ.txt names those that eqcheck gave a witness for. Any other exit
# means no answer.
set -euo pipefail

work=${1:?usage: tools/eqcheck/pairs.sh WORK}
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-600}

command -v eqcheck >/dev/null || { echo "pairs: eqcheck not found" >&2; exit 5; }
for file in "$work/inputs/miter.v" "$work/inputs/zero.v"; do
  [ -f "$file" ] || { echo "pairs: $file is missing" >&2; exit 5; }
done

# The checker refuses paths through a link and inputs in its own folder. The
# miter has no clock, so the rule on pulses at clocks and clears is off.
work=$(realpath "$work")
rm -f "$work/report.json" "$work/eqcheck.log" "$work/differ.txt"
cat > "$work/job.yaml" <<JOB
input_paths: ['inputs/zero.v', 'inputs/miter.v']
verilog_design1_top: 'miter'
verilog_design2_top: 'miter'
registers: paired
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
if [ $status -eq 1 ]; then
  python3 - report.json differ.txt <<'PYTHON'
import json, sys
report = json.load(open(sys.argv[1]))
names = sorted({point["golden"] for point in report["diagnosis"]["failing"]})
if not names:
    sys.exit("pairs: eqcheck found a difference but named no output")
open(sys.argv[2], "w").write("".join(name + "\n" for name in names))
PYTHON
fi
exit $status
