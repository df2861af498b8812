#!/usr/bin/env python3
"""Scales every capacitance of a SPEF file (net totals, ground and coupling) by one factor."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit() and ":" not in words[0]:
                section = words[0]
                if section == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"scale_spef: line {number}: unparsed net header: {line.strip()}")
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"scale_spef: line {number}: unparsed capacitance: {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                caps += 1
            target.write(line)
    if nets == 0 or caps == 0:
        sys.exit(f"scale_spef: {args.spef} has no nets or no capacitances")
    print(f"scale_spef: {nets} nets, {caps} capacitances scaled by {args.factor}")


if __name__ == "__main__":
    main()
