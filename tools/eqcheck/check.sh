#!/usr/bin/env bash
# Usage: tools/eqcheck/check.sh [NETLIST [STAGES]], from the project root.
# Proves NETLIST (default build/synth/txp.v) equal to the RTL of design.json.
# Exit 0 only on a proof; every other outcome fails.
set -euo pipefail

netlist=${1:-build/synth/txp.v}
stages=${2:-build/synth/stages}
work=${EQUIV_DIR:-build/eqcheck}
threads=${EQUIV_THREADS:-8}
budget=${EQUIV_BUDGET_S:-3600}
template=tools/eqcheck/txp.yaml

for tool in gatesyn eqcheck python3; do
  command -v $tool >/dev/null || { echo "equivalence: $tool not found" >&2; exit 5; }
done
for file in "$netlist" "$template"; do
  [ -f "$file" ] || { echo "equivalence: $file is missing" >&2; exit 5; }
done
[ -f "$stages/ladder.txt" ] || { echo "equivalence: no synthesis stages in $stages" >&2; exit 5; }

# SOURCES
if [ -f design.json ]; then
  rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  rtl_files=$(ls rtl/*.sv)
fi
parameters=()
for assignment in ${SYNTH_PARAMETERS:-}; do
  parameters+=(-G "$assignment")
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libraries=(--lib "$cell_liberty")
liberty_list="'$cell_liberty'"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist; do
  libraries+=(--lib "$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
  liberty_list+=", '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# WORK FOLDER
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/inputs" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/inputs"
cp -r "$stages" "$work/inputs/stages"

# REFERENCE
# Scan outputs are tied low in the RTL and driven by the chains in a stitched
# netlist, so they leave both sides.
gatesyn ref --top txp "${parameters[@]}" "${libraries[@]}" --remove-port scan_out \
  --findings "$work/inputs/reference.findings" -o "$work/inputs/reference.v" $rtl_files

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$work/inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b(?!\[)", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body, count=1)
if "scan_out" in head:
    sys.exit("equivalence: scan_out is still a port of the netlist copy")
open(sys.argv[2], "w").write(head + sep + body)
PYTHON

# JOB
# An x in the RTL (undriven nets, full or parallel cases) may take any value in
# the netlist, so those findings call for golden_x dont_care.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/reference.findings"; then
  golden_x=dont_care
  echo "equivalence: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/inputs/reference.findings" | head -20
fi
sed -e "s|@LIBERTY@|$liberty_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@THREADS@|$threads|" -e "s|@BUDGET_S@|$budget|" "$template" > "$work/job.yaml"

# PROOF
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
  0) echo "equivalence: PASS ($netlist)" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL ($work/eqcheck.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget ($work/eqcheck.log)" ;;
  *) echo "equivalence: FAIL, exit $status ($work/eqcheck.log)" ;;
esac
exit $status
