#!/bin/sh
# The power grouping must fail on a sign-off folder without its power table,
# on a table line it cannot parse, and on a table whose sum differs from the
# report's power figure.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
signoff=${1:-$root/build/signoff}
for file in power/instances.tsv report.json activity/activity.tcl; do
  if [ ! -s "$signoff/$file" ]; then
    echo "missing $signoff/$file: run a whole sign-off first"
    exit 1
  fi
done
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# BAD INPUTS
make_case() {
  mkdir -p "$work/$1/power" "$work/$1/activity"
  ln -s "$signoff/report.json" "$work/$1/report.json"
  ln -s "$signoff/activity/activity.tcl" "$work/$1/activity/activity.tcl"
}
make_case missing
make_case unparsed
sed '2s/\t[^\t]*$/\tnan_watts/' "$signoff/power/instances.tsv" > "$work/unparsed/power/instances.tsv"
make_case short
awk -F'\t' 'NR == 1 || $6 < 1e-4' "$signoff/power/instances.tsv" > "$work/short/power/instances.tsv"

# CHECKS
status=0
for case in missing unparsed short; do
  if python3 "$root/flow/power_groups.py" "$work/$case" --out "$work/$case/out" > "$work/$case.log" 2>&1; then
    echo "power_groups passed the $case folder"
    status=1
  else
    grep FAIL "$work/$case.log"
  fi
done
if [ $status -eq 0 ]; then
  echo "power_groups failed on every bad folder, as it must"
fi
exit $status
