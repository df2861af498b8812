#!/usr/bin/env python3
"""Checks the report of the revision B ECO rounds: timing met after the last round, and the changed instances within the limit."""

import argparse
import re
import sys

INSTANCE_LIMIT = 1500

START = re.compile(r"^start: setup slow (-?[\d.]+) ns, hold slow (-?[\d.]+) ns, hold fast (-?[\d.]+) ns "
                   r"at ([\d.]+) ns$")
MET = re.compile(r"^round (\d+): setup and hold met, no instance changed$")
UNCHANGED = re.compile(r"^round (\d+): no instance changed$")
CHANGED = re.compile(r"^round (\d+): added (\d+), resized (\d+), moved (\d+), removed (\d+); "
                     r"setup slow (-?[\d.]+) ns, hold slow (-?[\d.]+) ns, hold fast (-?[\d.]+) ns$")
TOTAL = re.compile(r"^all rounds: added (\d+), resized (\d+), moved (\d+), removed (\d+) "
                   r"\((\d+) of at most (\d+)\)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--period", type=float, required=True, help="signed-off core clock period in ns")
    args = parser.parse_args()

    problems = []
    setup = None
    holds = {}
    total = None
    rounds = 0
    with open(args.report) as text:
        lines = [" ".join(line.split()) for line in text if line.strip()]
    for line in lines:
        print(line)
        if match := START.match(line):
            setup, holds["slow"], holds["fast"], period = (float(v) for v in match.groups())
            if abs(period - args.period) > 0.0005:
                problems.append(f"rounds ran at {period} ns, not {args.period} ns")
        elif match := MET.match(line):
            rounds += 1
        elif match := UNCHANGED.match(line):
            rounds += 1
        elif match := CHANGED.match(line):
            rounds += 1
            setup = float(match.group(6))
            holds = {"slow": float(match.group(7)), "fast": float(match.group(8))}
        elif match := TOTAL.match(line):
            added, resized, moved, removed, count, limit = (int(v) for v in match.groups())
            total = count
            if added + resized + moved + removed != count:
                problems.append(f"instance counts add up to {added + resized + moved + removed}, not {count}")
            if limit != INSTANCE_LIMIT:
                problems.append(f"the report's limit is {limit}, not {INSTANCE_LIMIT}")
        else:
            problems.append(f"unparsed line: {line}")

    if setup is None:
        problems.append("no start line")
    if rounds == 0:
        problems.append("no round line")
    if total is None:
        problems.append("no total line")
    elif total > INSTANCE_LIMIT:
        problems.append(f"{total} instances changed, limit {INSTANCE_LIMIT}")
    if setup is not None and setup < 0:
        problems.append(f"setup slack {setup} ns after the last round")
    for corner, hold in holds.items():
        if hold < 0:
            problems.append(f"{corner} hold slack {hold} ns after the last round")

    for problem in problems:
        print(f"eco report: {problem}")
    if problems:
        return 1
    print(f"eco report: timing met at {args.period} ns with {total} instances changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
