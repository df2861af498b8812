#!/usr/bin/env python3
"""Share of the workload power taken by the clock trees and the registers."""

import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.005

MACRO_CELL = re.compile(r"RM_IHPSG13_")
PAD_CELL = re.compile(r"(sg13g2_IOPad|sg13g2_Corner$|sg13g2_Filler\d+$|bondpad_)")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill|decap|antenna)")
STANDARD_CELL = re.compile(r"sg13g2_")

SPLIT_KEYS = (
    "registers",
    "cleared_pins",
    "total_w",
    "register_internal_w",
    "register_clock_pin_internal_w",
    "register_data_internal_w",
    "register_switching_w",
    "register_switching_without_data_w",
)


class PowerError(Exception):
    pass


def read_groups(path):
    groups = {}
    clocks = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ["SCRIPT", "FINISHED"]:
            continue
        if len(fields) == 4 and fields[0] == "CLOCK":
            clocks += 1
            continue
        if len(fields) != 3 or fields[0] != "GROUP":
            raise PowerError(f"{path}:{number}: cannot parse '{line}'")
        groups.setdefault(fields[2], set()).add(fields[1])
    if not groups or clocks == 0:
        raise PowerError(f"{path}: no groups or no clocks")
    if lines_finished(path) != 1:
        raise PowerError(f"{path}: the run did not finish")
    return groups


def lines_finished(path):
    return sum(1 for line in path.read_text().splitlines() if line.strip() == "SCRIPT FINISHED")


def read_instances(path):
    lines = path.read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise PowerError(f"{path}:1: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except (ValueError, IndexError) as error:
            raise PowerError(f"{path}:{number}: cannot parse '{line}'") from error
        values = (internal, switching, leakage, total)
        # internal energy may be negative in Liberty (an antenna diode's is)
        if len(fields) != 6 or not all(math.isfinite(value) for value in values) \
                or min(switching, leakage) < 0:
            raise PowerError(f"{path}:{number}: cannot parse '{line}'")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            raise PowerError(f"{path}:{number}: {name} parts do not add up to its total")
        if name in instances:
            raise PowerError(f"{path}:{number}: {name} listed twice")
        instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


def classify(name, cell, listed):
    # memories and pads count as themselves even where the clock listing
    # names them, because their clock pins are a small part of their power
    if MACRO_CELL.match(cell):
        return "macros"
    if PAD_CELL.match(cell):
        return "pads"
    if listed == {"clock"}:
        return "clock tree cells"
    if listed == {"sequential"}:
        if not REGISTER_CELL.match(cell):
            raise PowerError(f"{name} ({cell}) is listed as sequential but is no register")
        return "sequential cells"
    if listed:
        raise PowerError(f"{name} is listed in groups {sorted(listed)}")
    if REGISTER_CELL.match(cell):
        raise PowerError(f"{name} ({cell}) is a register missing from clocks.log")
    if PHYSICAL_CELL.match(cell):
        return "fill and antenna"
    if STANDARD_CELL.match(cell):
        return "combinational"
    raise PowerError(f"{name} has cell {cell}, which fits no group")


def annotated_instances(path):
    # pins are named instance.pin, with Tcl escapes; top ports have no dot
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{\S+ \S+\}$')
    instances = set()
    for line in path.read_text().splitlines():
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if match is None:
            raise PowerError(f"{path}: cannot parse '{line}'")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        if "." in name:
            instances.add(name.rsplit(".", 1)[0])
    if not instances:
        raise PowerError(f"{path}: no annotated pins")
    return instances


def read_split(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or fields[0] not in SPLIT_KEYS or fields[0] in values:
            raise PowerError(f"{path}:{number}: cannot parse '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError as error:
            raise PowerError(f"{path}:{number}: cannot parse '{line}'") from error
    missing = [key for key in SPLIT_KEYS if key not in values]
    if missing:
        raise PowerError(f"{path}: missing {', '.join(missing)}")
    return values


def agree(label, ours, theirs):
    if abs(ours - theirs) > TOLERANCE * abs(theirs):
        raise PowerError(f"{label}: {ours * 1e3:.4f} mW here against {theirs * 1e3:.4f} mW")


def table(signoff_out, split_file):
    power_dir = signoff_out / "power"
    activity = signoff_out / "activity" / "activity.tcl"
    for path in (power_dir / "instances.tsv", power_dir / "clocks.log", activity):
        if not path.is_file():
            raise PowerError(f"missing {path}")
    instances = read_instances(power_dir / "instances.tsv")
    groups = read_groups(power_dir / "clocks.log")

    # Fill and tap cells have no signal pins, so a lost one is not seen here.
    # Their power is below a nanowatt.
    unpowered = sorted(annotated_instances(activity) - set(instances))
    if unpowered:
        raise PowerError(f"{len(unpowered)} annotated instances are not in instances.tsv, such as {unpowered[0]}")

    unknown = sorted(set(groups) - set(instances))
    if unknown:
        raise PowerError(f"{len(unknown)} grouped instances are not in instances.tsv, such as {unknown[0]}")

    names = ("clock tree cells", "sequential cells", "combinational", "fill and antenna", "macros", "pads")
    sums = {name: [0.0, 0.0, 0.0, 0.0] for name in names}
    counts = dict.fromkeys(names, 0)
    clock_pads = 0.0
    for name, (cell, *values) in instances.items():
        group = classify(name, cell, groups.get(name, set()))
        counts[group] += 1
        sums[group] = [total + value for total, value in zip(sums[group], values)]
        if group == "pads" and "clock" in groups.get(name, set()):
            clock_pads += values[3]

    total = sum(values[3] for _, *values in instances.values())
    agree("groups against the total", sum(sums[name][3] for name in names), total)
    if counts["clock tree cells"] == 0 or counts["sequential cells"] == 0:
        raise PowerError("no clock tree cells or no sequential cells")

    def row(label, watts, count=""):
        return f"{label:<34} {count:>7} {watts * 1e3:10.3f} {100 * watts / total:8.2f}"

    lines = [f"{'':<34} {'cells':>7} {'mW':>10} {'%':>8}", row("workload total", total, str(len(instances)))]
    for name in names:
        internal, switching, leakage, group_total = sums[name]
        lines.append(row(name, group_total, str(counts[name])))
        if name in ("clock tree cells", "sequential cells"):
            lines.append(row("  internal", internal))
            lines.append(row("  switching", switching))
            lines.append(row("  leakage", leakage))
        if name == "pads":
            lines.append(row("  on a clock", clock_pads))

    if split_file is not None:
        split = read_split(split_file)
        if int(split["registers"]) != counts["sequential cells"]:
            raise PowerError(f"{split_file}: {int(split['registers'])} registers against "
                             f"{counts['sequential cells']} sequential cells")
        agree("clock-pin run total", split["total_w"], total)
        agree("clock-pin run register internal", split["register_internal_w"],
              sums["sequential cells"][0])
        clock_pins = split["register_clock_pin_internal_w"]
        clock_tree = sums["clock tree cells"][3]
        lines.append("")
        lines.append(row("register clock pins, internal", clock_pins))
        lines.append(row("register data pins, internal", split["register_data_internal_w"]))
        lines.append(row("clock tree and clock pins", clock_tree + clock_pins))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out", type=Path, help="sign-off output folder")
    parser.add_argument("--split", type=Path, help="result of scripts/clock_pin_power.tcl")
    arguments = parser.parse_args()
    try:
        print(table(arguments.signoff_out, arguments.split))
    except (PowerError, OSError) as error:
        print(f"clock power: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
