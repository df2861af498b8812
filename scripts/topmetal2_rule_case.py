#!/usr/bin/env python3
"""Runs rules/topmetal2_wide_space.drc on a drawn case and checks its markers.

Usage: topmetal2_rule_case.py --work DIR [--deck DRC]

Draws pairs of TopMetal2 lines into DIR/case.gds, each pair on its own and
either breaking TM2.bR (a line wider than 5.0 um, under 5.0 um from the other
over a parallel run of more than 50.0 um) or keeping it, runs the deck on it
with KLayout, and exits 0 only if the deck marks every breaking pair once and
no other pair. Exit 1: a marker is missing or extra. Exit 2: the deck could
not run or left no report.
"""
import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(__file__).resolve().parent.parent / "rules" / "topmetal2_wide_space.drc"

# (name, first line, second line, breaks the rule); boxes in um, x0 y0 x1 y1,
# relative to the pair's own origin
PAIRS = [
    ("rings 10 um wide, 2 um apart, 100 um run", (0, 0, 100, 10), (0, 12, 100, 22), True),
    ("fingers 28 um wide, 3 um apart, 100 um run", (0, 0, 28, 100), (31, 0, 59, 100), True),
    ("4 um line 3 um from a 10 um line, 100 um run", (0, 0, 4, 100), (7, 0, 17, 100), True),
    ("10 um lines 4.99 um apart, 51 um run", (0, 0, 10, 51), (14.99, 0, 24.99, 51), True),
    ("4 um lines 3 um apart, 100 um run", (0, 0, 4, 100), (7, 0, 11, 100), False),
    ("lines of exactly 5.0 um, 3 um apart, 100 um run", (0, 0, 5, 100), (8, 0, 13, 100), False),
    ("10 um lines 3 um apart, 50 um run", (0, 0, 10, 50), (13, 0, 23, 50), False),
    ("10 um lines 5 um apart, 100 um run", (0, 0, 10, 100), (15, 0, 25, 100), False),
    ("10 um lines 3 um apart, offset to a 40 um overlap", (0, 0, 10, 100), (13, 60, 23, 160), False),
]
PITCH = 200.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--deck", default=str(DECK), help="the deck to run (default: the project's)")
    args = parser.parse_args()
    # KLayout takes a relative report path from the folder of the input
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    layer = layout.layer(134, 0)
    for at, (_, first, second, _) in enumerate(PAIRS):
        for box in (first, second):
            top.shapes(layer).insert(db.DBox(*box).moved(at * PITCH, 0))
    gds, report = work / "case.gds", work / "case.lyrdb"
    layout.write(str(gds))
    report.unlink(missing_ok=True)

    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"input={gds}", "-rd", "top_cell=CASE",
                          "-rd", f"report={report}"], capture_output=True, text=True)
    if run.returncode != 0 or not report.exists():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print(f"error: the deck did not run (exit {run.returncode}) or left no report")
        return 2

    database = rdb.ReportDatabase()
    database.load(str(report))
    marked = [0] * len(PAIRS)
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if not value.is_edge_pair():
                print(f"error: marker of {category} is no edge pair: {value}")
                return 2
            at = int(value.edge_pair().bbox().center().x // PITCH)
            if category != "TM2.bR" or not 0 <= at < len(PAIRS):
                print(f"error: unexpected marker {category} at {value}")
                return 2
            marked[at] += 1

    wrong = 0
    for (name, _, _, breaks), count in zip(PAIRS, marked):
        fine = count == (1 if breaks else 0)
        wrong += not fine
        print(f"{'ok   ' if fine else 'WRONG'} {count} marker(s): {name} ({'breaks' if breaks else 'keeps'} TM2.bR)")
    print(f"{len(PAIRS) - wrong} of {len(PAIRS)} pairs marked as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
