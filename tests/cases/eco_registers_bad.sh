#!/bin/sh
# The register map check must fail where the window fields are appended to
# the packed settings set of release 1.1, which moves every bit of that set.
# The bad RTL is release 1.1's with a 29-bit field after MIN_BIN, written by
# data words of addresses 5 and 6, and synthesized by the same script.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
old=$root/build/synth/txp.v
if [ ! -s "$old" ]; then
  echo "missing $old: run make synth first"
  exit 1
fi
work=$root/build/eco_registers_bad
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"

# BAD RTL
python3 - "$work/rtl/txp_config.sv" <<'PYTHON'
import sys
path = sys.argv[1]
text = open(path).read()
edits = [
    ("    logic [15:0] min_bin;\n  } settings_t;",
     "    logic [15:0] min_bin;\n    logic [28:0] window;\n  } settings_t;"),
    ("    min_bin:           16'd8\n",
     "    min_bin:           16'd8,\n    window:            29'd0\n"),
    ("address > 6'd4", "address > 6'd6"),
    ("      default: begin\n        written.min_bin",
     "      3'd5: begin\n        written.window[14:0] = value[14:0];\n      end\n"
     "      3'd6: begin\n        written.window[28:15] = value[13:0];\n      end\n"
     "      default: begin\n        written.min_bin"),
]
for before, after in edits:
    if text.count(before) != 1:
        sys.exit(f"bad RTL: {before!r} is not found once")
    text = text.replace(before, after)
open(path, "w").write(text)
PYTHON

files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl_files=$(for file in $files; do printf '%s ' "$work/$file"; done)
make --no-print-directory -C "$root" synth SYNTH_DIR="$work/synth" RTL_FILES="$rtl_files" > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 1; }

# CHECK
# The proof's own stage reads the same netlists, so only the map runs.
if make --no-print-directory -C "$root/flow/eco" -f logic.mk registers BUILD="$work" \
    OLD_NETLIST="$old" NEW_NETLIST="$work/synth/txp.v" > "$work/check.log" 2>&1; then
  echo "the register map check passed the bad RTL"
  exit 1
fi
grep -E 'FAIL|faults' "$work/check.log"
grep -m3 'u_config.staging\[' "$work/eco/registers.txt"
echo "the register map check failed on the appended window fields, as it must"
