#!/usr/bin/env bash
# Usage: tools/eqcheck/netlists.sh GOLDEN NETLIST WORK, from the project root.
# Proves NETLIST (a netlist written from a layout) equal to GOLDEN (a
# netlist from synthesis). Exit 0 only on a proof; every other outcome fails.
set -euo pipefail

golden=$1
netlist=$2
work=$3
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-1800}
template=tools/eqcheck/netlists.yaml

for tool in eqcheck python3; do
  command -v $tool >/dev/null || { echo "equivalence: $tool not found" >&2; exit 5; }
done
for file in "$golden" "$netlist" "$template"; do
  [ -s "$file" ] || { echo "equivalence: $file is missing" >&2; exit 5; }
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty_list="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  liberty_list+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# WORK FOLDER
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"

# NETLISTS WITHOUT SCAN OUTPUTS
# The golden ties the scan outputs low and the layout drives them from the
# chains, so they leave both sides.
python3 - "$golden" "$work/inputs/golden.v" "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
for source, target in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
    text = open(source).read()
    head, sep, body = text.partition(");")
    head = re.sub(r",\s*scan_out\b(?!\[)", "", head)
    body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
    if "scan_out" in head:
        sys.exit(f"equivalence: scan_out is still a port of {target}")
    open(target, "w").write(head + sep + body)
PYTHON

# JOB
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" \
  "$template" > "$work/job.yaml"

# PROOF
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalence: PASS ($netlist equals $golden)" ;;
  1) echo "equivalence: FAIL, the netlists differ ($work/eqcheck.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget ($work/eqcheck.log)" ;;
  *) echo "equivalence: FAIL, exit $status ($work/eqcheck.log)" ;;
esac
exit $status
