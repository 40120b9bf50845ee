#!/usr/bin/env python3
"""Wrong copies of the flow's constraints for the placement check.

One copy adds an exception on a port that the design lacks; the other drops
the output delays of the protected stream, which leaves its ports and the
paths to them unconstrained. `make -C flow check-place` must fail on both.
"""
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "flow" / "bad_input"


def unmatched(sdc):
    bad = WORK / "unmatched.sdc"
    bad.write_text(f"source {sdc}\nset_false_path -from [get_ports no_such_port]\n")
    return bad


def no_output_delay(sdc):
    folder = WORK / "constraints"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(sdc.parent, folder)
    for path in folder.glob("*.sdc"):
        text = path.read_text()
        path.write_text(re.sub(r"^set_output_delay .*protected_ports.*$", "", text, flags=re.M))
    return folder / sdc.name


CASES = [
    ("unmatched constraint", unmatched, "no_such_port"),
    ("no output delay", no_output_delay, "out_data"),
]


def main():
    sdc = pathlib.Path(os.environ.get("SDC", ROOT / "constraints" / "txp_flow.sdc"))
    WORK.mkdir(parents=True, exist_ok=True)
    missed = 0
    for name, make_bad, expected in CASES:
        bad = make_bad(sdc)
        run = subprocess.run(["make", "-C", str(ROOT / "flow"), "--no-print-directory",
                              "check-place", f"CHECK_SDC={bad}"], capture_output=True, text=True)
        lines = (run.stdout + run.stderr).splitlines()
        failures = [line for line in lines if line.startswith("FAIL")]
        caught = run.returncode != 0 and any(expected in line for line in failures)
        print(f"{name}: exit {run.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}")
        for line in failures[:6]:
            print(f"  {line}")
        missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
