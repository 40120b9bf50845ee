#!/bin/sh
# The layout measurement must fail on a die whose notch is too shallow.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:-$root/build/flow/final.def}
work=$root/build/measure_bad
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef
mkdir -p "$work"

# BAD INPUT
# The notch's south edge moves up by a fifth of the height.
sed -E '/^DIEAREA/ s/\( ([0-9]+) ([0-9]+) \) \( ([0-9]+) ([0-9]+) \) \( ([0-9]+) 0 \) ;/( \1 1330560 ) ( \3 1330560 ) ( \5 0 ) ;/' "$layout" > "$work/bad.def"
grep '^DIEAREA' "$work/bad.def"

# CHECK
if python3 "$root/flow/measure_layout.py" "$work/bad.def" "$platform/sg13g2_stdcell.lef" \
    "$platform"/RM_IHPSG13_1P_*.lef "$kit"/RM_IHPSG13_2P_256x32_c2_bm_bist.lef "$kit"/RM_IHPSG13_2P_256x16_c2_bm_bist.lef; then
  echo "measure_layout passed a bad outline"
  exit 1
fi
echo "measure_layout failed on the bad outline, as it must"
