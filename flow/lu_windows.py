"""Latch-up rules LU.c and LU.c1 of the kit's extra rule deck, run on windows.

The sign-off command runs these two rules over the whole die at once, on one
core, and on this die that run has not ended in a session (R13), so sign-off
leaves the kit's extra rules out (decks.extra_rules = false). This script cuts the routed GDS into windows with a margin, runs the kit's
extra rule deck, unchanged and from the kit, on each window, and counts a
marker only when its centre lies in the window's core. The kit's macros are
black boxes, as in sign-off. Markers of the other rules are not counted
here: the other extra decks ended on the whole die with no marker in R13,
and the main decks run in every whole sign-off run.

Usage: lu_windows.py GDS --work DIR [--jobs N] [--window UM] [--margin UM]
Exit status 0 only when every window ran to its end and no core holds a
marker of the judged rules.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
DECK = os.path.join(KIT, "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")

MACRO = re.compile(r"RM_IHPSG13_.*_c2_bm_bist$")


def parse():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=DECK)
    parser.add_argument("--top", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--window", type=float, default=300.0)
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--rules", default="LU.c,LU.c1")
    parser.add_argument("--timeout", type=float, default=3600.0)
    parser.add_argument("--klayout", default="klayout")
    return parser.parse_args()


def prepare(args):
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top) if args.top else layout.top_cell()
    if top is None:
        sys.exit(f"FAIL: no top cell in {args.gds}")

    # black boxes
    macros = 0
    for cell in list(layout.each_cell()):
        if MACRO.match(cell.name):
            macros += sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
            layout.prune_cell(cell.cell_index(), -1)

    activ = layout.find_layer(1, 0)
    if activ is None or layout.find_layer(6, 0) is None:
        sys.exit(f"FAIL: {args.gds} has no Activ or Cont shapes")
    return layout, top, activ, macros


def windows(layout, top, activ, args):
    die = top.dbbox()
    step, margin = args.window, args.margin
    columns = max(1, int(-(-die.width() // step)))
    rows = max(1, int(-(-die.height() // step)))
    found = []
    for row in range(rows):
        for column in range(columns):
            x0 = die.left + column * step
            y0 = die.bottom + row * step
            core = db.DBox(x0, y0, min(x0 + step, die.right), min(y0 + step, die.top))
            clip = core.enlarged(margin, margin) & die
            shapes = top.begin_shapes_rec_overlapping(activ, clip.to_itype(layout.dbu))
            if shapes.at_end():
                continue
            found.append((f"w{row:02d}_{column:02d}", core, clip))
    return die, found


def write_window(layout, top, name, clip, work):
    cell = layout.cell(layout.clip(top.cell_index(), clip.to_itype(layout.dbu)))
    cell.name = name
    options = db.SaveLayoutOptions()
    options.add_cell(cell.cell_index())
    path = os.path.join(work, f"{name}.gds")
    layout.write(path, options)
    layout.prune_cell(cell.cell_index(), -1)
    return path


def run_window(args, name, gds):
    report = os.path.join(args.work, f"{name}.lyrdb")
    log = os.path.join(args.work, f"{name}.log")
    command = [args.klayout, "-b", "-r", args.deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"topcell={name}", "-rd", "threads=1", "-rd", "run_mode=flat",
               "-rd", f"log={log}.deck", "-rd", "no_recommended=false"]
    start = time.time()
    try:
        with open(log, "w") as out:
            done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    return name, report, log, status, time.time() - start


def count(report, rules, core):
    database = rdb.ReportDatabase("")
    database.load(report)
    seen = {}
    inside = {rule: 0 for rule in rules}
    places = []
    for category in database.each_category():
        seen[category.name()] = category
    for item in database.each_item():
        name = database.category_by_id(item.category_id()).name()
        if name not in rules:
            continue
        boxes = []
        for value in item.each_value():
            for test, get in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                              ("is_edge", "edge"), ("is_box", "box"), ("is_path", "path")):
                if getattr(value, test)():
                    boxes.append(getattr(value, get)().bbox())
                    break
        if not boxes:
            raise ValueError(f"{report}: a {name} marker without geometry")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        centre = box.center()
        if core.left <= centre.x < core.right and core.bottom <= centre.y < core.top:
            inside[name] += 1
            places.append(f"{name} at ({centre.x:.2f}, {centre.y:.2f})")
    missing = [rule for rule in rules if rule not in seen]
    return inside, missing, places


def main():
    args = parse()
    rules = args.rules.split(",")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    if not os.path.exists(args.deck):
        sys.exit(f"FAIL: the kit's deck {args.deck} is missing")
    if args.margin < 20.0:
        sys.exit("FAIL: the margin must exceed the rules' reach (6 um) with room for the growth path")

    started = time.time()
    layout, top, activ, macros = prepare(args)
    die, found = windows(layout, top, activ, args)
    print(f"{os.path.basename(args.gds)}: top {top.name}, die {die.width():.2f} x {die.height():.2f} um, "
          f"{macros} macros as black boxes, {len(found)} windows of {args.window:g} um with {args.margin:g} um margin")
    if not found:
        sys.exit("FAIL: no window holds any Activ shape")
    paths = {name: write_window(layout, top, name, clip, args.work) for name, core, clip in found}
    cores = {name: core for name, core, clip in found}

    failed = []
    totals = {rule: 0 for rule in rules}
    places = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_window, args, name, paths[name]) for name in sorted(paths)]
        for job in concurrent.futures.as_completed(jobs):
            name, report, log, status, seconds = job.result()
            finished = False
            if os.path.exists(log):
                with open(log) as text:
                    finished = "Number of DRC errors" in text.read()
            if status != 0 or not finished or not os.path.exists(report):
                failed.append(f"{name}: deck ended with {status}, see {log}")
                print(f"  {name}  {seconds:7.1f} s  did not finish ({status})")
                continue
            try:
                inside, missing, where = count(report, rules, cores[name])
            except (ValueError, RuntimeError) as error:
                failed.append(f"{name}: {error}")
                continue
            if missing:
                failed.append(f"{name}: the report has no category {', '.join(missing)}")
            for rule in rules:
                totals[rule] += inside[rule]
            places += [f"{name}: {place}" for place in where]
            figures = "  ".join(f"{rule} {inside[rule]}" for rule in rules)
            print(f"  {name}  {seconds:7.1f} s  {figures}", flush=True)

    print(f"Windows run: {len(paths) - len(failed)} of {len(paths)} in {time.time() - started:.0f} s")
    for place in places[:50]:
        print(f"  marker {place}")
    for line in failed:
        print(f"  not run: {line}")
    verdict = "PASS" if not failed and not any(totals.values()) else "FAIL"
    print(f"{verdict}: " + ", ".join(f"{rule} {totals[rule]} markers" for rule in rules)
          + (f", {len(failed)} windows not run" if failed else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
