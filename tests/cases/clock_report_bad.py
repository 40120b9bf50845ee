#!/usr/bin/env python3
"""A wrong timing view of the routed design for the clock report.

The leaf buffer that clocks one input register of the interpolated stream is
made eight times slower by an instance derate in a copy of the functional
SDC, so that register is clocked far later than the mean. `make -C flow
clock-report` must fail on it and name that register; the script exits 1 if
it does not.
"""
import re
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FINAL = ROOT / "build" / "flow" / "final.def"
WORK = ROOT / "build" / "flow" / "bad_input"
REGISTER = r"u_blend.input_data\[24\]$_DFF_PP0_"
EXPECTED = "port register u_blend.input_data[24]$_DFF_PP0_ (interp_data[24])"


def leaf_driver(text):
    # The net that holds the register's clock pin, and the buffer driving it
    pin = f"( {REGISTER} CLK )"
    for net in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]* \))+)", text, re.M):
        if pin in net.group(2):
            drivers = re.findall(r"\( (clkbuf\S*) X \)", net.group(2))
            return drivers[0] if drivers else None
    return None


def main():
    if not FINAL.exists():
        print(f"missing {FINAL}: run make -C flow final first")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    driver = leaf_driver(FINAL.read_text())
    if driver is None:
        print(f"late_register: no clock buffer drives {REGISTER} in the DEF")
        return 1
    constraints = WORK / "late_register.sdc"
    constraints.write_text(
        f"source {ROOT / 'constraints' / 'txp_func.sdc'}\n"
        f"set_timing_derate -cell_delay -early 8.0 [get_cells {{{driver}}}]\n"
        f"set_timing_derate -cell_delay -late 8.0 [get_cells {{{driver}}}]\n")
    run = subprocess.run(
        ["make", "-C", str(ROOT / "flow"), "--no-print-directory", "clock-report",
         f"CLOCK_FUNC_SDC={constraints}", f"CLOCK_REPORT_DIR={WORK / 'clock_report'}"],
        capture_output=True, text=True)
    output = run.stdout + run.stderr
    failures = [line for line in output.splitlines() if line.startswith("FAIL")]
    caught = run.returncode != 0 and any(EXPECTED in line for line in failures)
    print(f"late_register: exit {run.returncode}, {'failed as expected' if caught else 'NOT CAUGHT'}")
    for line in failures[:8]:
        print(f"  {line}")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
