#!/usr/bin/env python3
"""Setup slack of the flow's parasitic estimates against sign-off's, endpoint by endpoint."""

import argparse
import sys
from pathlib import Path

FLOW_SECTIONS = ("before", "after")


class ReportError(Exception):
    pass


def read_sections(path):
    sections = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "section" and len(words) == 2:
            if current is not None:
                raise ReportError(f"line {number}: section {words[1]} starts inside section {current}")
            current = words[1]
            sections[current] = {"entries": [], "ended": False}
        elif words[0] == "end" and len(words) == 3:
            if current != words[1]:
                raise ReportError(f"line {number}: end of {words[1]} outside it")
            if int(words[2]) != len(sections[current]["entries"]):
                raise ReportError(f"section {current} ends after {len(sections[current]['entries'])}"
                                  f" endpoints but names {words[2]}")
            sections[current]["ended"] = True
            current = None
        elif current is not None and len(words) == 2:
            slack = None if words[0] == "missing" else float(words[0])
            sections[current]["entries"].append((words[1], slack))
        else:
            raise ReportError(f"line {number}: unexpected '{line.strip()}'")
    for name, section in sections.items():
        if not section["ended"]:
            raise ReportError(f"section {name} is cut off after {len(section['entries'])} endpoints")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="sections signoff, before and after of rc_correlation.tcl")
    args = parser.parse_args()

    try:
        sections = read_sections(args.report)
        for name in ("signoff",) + FLOW_SECTIONS:
            if name not in sections:
                raise ReportError(f"no section {name}")
        reference = dict(sections["signoff"]["entries"])
        if not reference or None in reference.values():
            raise ReportError("section signoff has no endpoints or an endpoint without slack")
        rows = []
        for name in FLOW_SECTIONS:
            flow = dict(sections[name]["entries"])
            unmatched = sorted(set(reference) - set(flow))
            if unmatched:
                raise ReportError(f"section {name} has no line for {len(unmatched)} of sign-off's endpoints,"
                                  f" first {unmatched[0]}")
            missing = sorted(end for end in reference if flow[end] is None)
            differences = {end: flow[end] - reference[end] for end in reference if flow[end] is not None}
            if not differences:
                raise ReportError(f"section {name}: no endpoint of sign-off's is in the flow's database")
            rows.append((name, differences, missing))
    except (ReportError, OSError, ValueError) as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1

    worst_reference = min(reference, key=reference.get)
    print(f"{len(reference)} worst setup endpoints at the slow corner by sign-off's parasitics,"
          f" from {reference[worst_reference]:+.3f} ns ({worst_reference})"
          f" to {max(reference.values()):+.3f} ns")
    print("slack difference, flow minus sign-off (ns); positive where the flow is optimistic")
    print(f"{'parasitics':10} {'matched':>7} {'missing':>7} {'mean':>8} {'optimistic':>10} {'pessimistic':>11}")
    for name, differences, missing in rows:
        values = list(differences.values())
        print(f"{name:10} {len(values):7d} {len(missing):7d} {sum(values) / len(values):+8.3f}"
              f" {max(values):+10.3f} {min(values):+11.3f}")
    for name, differences, missing in rows:
        worst = max(differences, key=differences.get)
        print(f"{name}: most optimistic at {worst} ({differences[worst]:+.3f} ns)")
        for end in missing:
            print(f"{name}: missing in the flow's database: {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
