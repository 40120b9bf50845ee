#!/usr/bin/env python3
"""Wrong copies of the placed design for the floorplan and scan check.

Each case writes a DEF or a setting that breaks one target and runs
`make -C flow check-floorplan` on it. The check must fail every case with the
expected message; the script exits 1 if one passes.
"""
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLACED = ROOT / "build" / "flow" / "placed.def"
WORK = ROOT / "build" / "flow" / "bad_input"


def flip_macro(text):
    # A row 1 SRAM turned back to R0: its pins face the south band
    return re.sub(r"(u_window\.u_candidate_0_even\.\S*u_macro \S+ \+ FIXED \( \d+ \d+ \)) FS",
                  r"\1 N", text, count=1)


def move_pin(text):
    # The first interpolated bit moved from the notch to the south edge
    return re.sub(r"(- interp_data\[0\] .*?\+ FIXED \( )(\d+) (\d+)( \) N)",
                  r"\g<1>\g<2> 360\4", text, count=1, flags=re.S)


CASES = [
    ("flipped_macro", flip_macro, [], "faces south, its channel lies north"),
    ("moved_pin", move_pin, [], "port interp_data[0] is not on the notch edge"),
    ("seven_chains", None, ["TXP_SCAN_CHAINS=7"], "setting TXP_SCAN_CHAINS is 7"),
]


def main():
    if not PLACED.exists():
        print(f"missing {PLACED}: run make -C flow place first")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    original = PLACED.read_text()
    missed = 0
    for name, change, settings, expected in CASES:
        design = PLACED
        if change:
            text = change(original)
            if text == original:
                print(f"{name}: the DEF has nothing to change")
                missed += 1
                continue
            design = WORK / f"{name}.def"
            design.write_text(text)
        run = subprocess.run(
            ["make", "-C", str(ROOT / "flow"), "--no-print-directory", "-o", str(PLACED),
             "check-floorplan", f"CHECK_DESIGN={design}", *settings],
            capture_output=True, text=True)
        output = run.stdout + run.stderr
        failures = [line for line in output.splitlines() if line.startswith("FAIL")]
        caught = run.returncode != 0 and any(expected in line for line in failures)
        print(f"{name}: exit {run.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}")
        for line in failures:
            print(f"  {line}")
        missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
