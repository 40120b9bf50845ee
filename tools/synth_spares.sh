#!/bin/sh
# Maps a small combinational module onto the given masters alone:
# synth_spares.sh CONE.v LIBERTY OUT.v MASTER...
set -eu
cone=$1
liberty=$2
out=$3
shift 3
allowed=" $* "

set --
for cell in $(sed -n -E 's/^[[:space:]]*cell[[:space:]]*\([[:space:]]*"?([A-Za-z0-9_]+)"?[[:space:]]*\).*/\1/p' "$liberty"); do
  case "$allowed" in
    *" $cell "*) ;;
    *) set -- "$@" --dont-use "$cell" ;;
  esac
done
exec gatesyn --top cone --lib "$liberty" --threads 1 "$@" -o "$out" "$cone"
