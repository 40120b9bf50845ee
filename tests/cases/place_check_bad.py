#!/usr/bin/env python3
"""Wrong copy of the flow's constraints for the placement check.

The copy adds an exception on a port that the design lacks, and
`make -C flow check-place` must fail on it.
"""
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "flow" / "bad_input"


def main():
    sdc = pathlib.Path(os.environ.get("SDC", ROOT / "constraints" / "txp_flow.sdc"))
    WORK.mkdir(parents=True, exist_ok=True)
    bad = WORK / "unmatched.sdc"
    bad.write_text(f"source {sdc}\nset_false_path -from [get_ports no_such_port]\n")
    run = subprocess.run(["make", "-C", str(ROOT / "flow"), "--no-print-directory",
                          "check-place", f"CHECK_SDC={bad}"], capture_output=True, text=True)
    failures = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("FAIL")]
    caught = run.returncode != 0 and any("no_such_port" in line for line in failures)
    print(f"unmatched constraint: exit {run.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}")
    for line in failures:
        print(f"  {line}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
