#!/bin/sh
# The equivalence of the metal-only patch must fail where two spare-made
# key bits are crossed. The bad netlist is the base outline's patched
# netlist with the data inputs of key_pipe[20] and key_pipe[21] swapped.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$root/build/metal/base/1_patched.v
if [ ! -s "$netlist" ]; then
  echo "missing $netlist: run make metal-logic first"
  exit 1
fi
work=$root/build/metal_equivalence_bad
rm -rf "$work"
mkdir -p "$work/metal/bad"

# BAD NETLIST
python3 - "$netlist" "$work/metal/bad/1_patched.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = r'(sg13g2_sdfrbpq_\d+\s+\\u_blend\.key_pipe\[2{}\]\$_DFF_PP0_\s*\((?:(?!\);).)*?\.D\()([^)]*)(\))'
first = re.search(pattern.format(0), text, re.S)
second = re.search(pattern.format(1), text, re.S)
if not first or not second:
    sys.exit("key_pipe[20] or key_pipe[21] not found")
(a_start, a_end), (b_start, b_end) = first.span(2), second.span(2)
a, b = text[a_start:a_end], text[b_start:b_end]
if a.strip() == b.strip():
    sys.exit("both key bits read one net")
spans = sorted([(a_start, a_end, b), (b_start, b_end, a)], reverse=True)
for start, end, value in spans:
    text = text[:start] + value + text[end:]
open(sys.argv[2], "w").write(text)
PYTHON

# CHECK
# The patched netlist stands as made, so only the proof runs.
if make --no-print-directory -C "$root/flow/metal" -f metal.mk equiv BUILD="$work" OUTLINE=bad \
    NEW_NETLIST="$root/build/metal/synth/txp.v" -o "$work/metal/bad/1_patched.v" > "$work/check.log" 2>&1; then
  echo "equivalence passed the bad netlist"
  exit 1
fi
grep -E 'Verdict|equivalence: FAIL' "$work/check.log"
echo "equivalence failed on the netlist with two key bits crossed, as it must"
