#!/bin/sh
# The windowed latch-up run must fail on abutted ties that reach more than
# 6 um past the nearest contact, and pass once each tie has a contact of its
# own. Both layouts are drawn here, in the kit's layer numbers.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/lu_windows_bad
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"

# LAYOUTS
# NWell tie: P+ active with a gate and a contact, an N+ tie 12 um long
# abutting it. Substrate tie: N+ active with a contact, a P+ tie 12 um long
# abutting it. The good layout adds a contact at each tie's far end.
cat > "$work/draw.py" <<'EOF'
import sys
import klayout.db as db

def draw(path, tie_contacts):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lu_case")
    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))
    activ, poly, cont, psd, nwell = (1, 0), (5, 0), (6, 0), (14, 0), (31, 0)

    # NWell tie
    box(nwell, -2, 0, 18, 6)
    box(activ, 0, 2, 16, 4)
    box(psd, -0.5, 1.5, 4, 4.5)
    box(poly, 1.5, 1, 1.65, 5)
    box(cont, 3.0, 2.92, 3.16, 3.08)
    # substrate tie
    box(activ, 0, 20, 16, 22)
    box(psd, 4, 19.5, 16.5, 22.5)
    box(cont, 3.0, 20.92, 3.16, 21.08)
    if tie_contacts:
        box(cont, 15.0, 2.92, 15.16, 3.08)
        box(cont, 15.0, 20.92, 15.16, 21.08)
    layout.write(path)

draw(sys.argv[1], False)
draw(sys.argv[2], True)
EOF
"$python" "$work/draw.py" "$work/bad.gds" "$work/good.gds"

# CHECK
status=0
if "$python" "$root/flow/lu_windows.py" "$work/bad.gds" --work "$work/bad" --jobs 1 > "$work/bad.log" 2>&1; then
  echo "lu_windows passed abutted ties with no contact within 6 um"
  status=1
elif ! grep -Eq '^FAIL: LU\.c [1-9][0-9]* markers, LU\.c1 [1-9][0-9]* markers$' "$work/bad.log"; then
  echo "lu_windows failed on the bad layout, but not with a marker of each rule:"
  tail -5 "$work/bad.log"
  status=1
else
  echo "lu_windows failed on the bad layout, as it must: $(tail -1 "$work/bad.log")"
fi
if ! "$python" "$root/flow/lu_windows.py" "$work/good.gds" --work "$work/good" --jobs 1 > "$work/good.log" 2>&1; then
  echo "lu_windows failed on the good layout:"
  tail -5 "$work/good.log"
  status=1
else
  echo "lu_windows passed the good layout: $(tail -1 "$work/good.log")"
fi
exit $status
