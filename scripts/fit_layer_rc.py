#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to an extracted routed layout.

Each net's routed length on Metal1 to Metal5 and its via count per cut layer
come from the routed DEF, its total capacitance and resistance from the SPEF
of the same layout. Least squares over all nets gives capacitance per micron
of each layer, resistance per micron of each layer and resistance per via.
The capacitance of a net is its SPEF total, so every coupling capacitance
counts in full on both of its nets, as timing without crosstalk sees it.
A layer without routed wire takes the resistance of its minimum width from
the extraction rules and the capacitance of the layer above it.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]

# sign-off scales nominal capacitance by these factors at its corners and
# keeps resistance nominal
CORNERS = [("slow", 1.12), ("fast", 0.88)]

SPEF_UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}


class FitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_vias(paths):
    """Cut layer and cut count of every via in the technology LEF, and the cut layers."""
    cut_layers = set()
    vias = {}
    for path in paths:
        via = None
        layer = None
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT", text, re.M):
            cut_layers.add(match.group(1))
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = [None, 0]
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT" and layer in cut_layers:
                vias[via][0] = layer
                vias[via][1] += 1
            elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
                layer = None
    return vias, cut_layers


def read_def_vias(text, vias, cut_layers):
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        cut = None
        count = 1
        if "LAYERS" in words:
            cut = words[words.index("LAYERS") + 2]
            if "ROWCOL" in words:
                index = words.index("ROWCOL")
                count = int(words[index + 1]) * int(words[index + 2])
        else:
            rects = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
            cut_rects = [layer for layer in rects if layer in cut_layers]
            if cut_rects:
                cut = cut_rects[0]
                count = len(cut_rects)
        vias[name] = [cut, count]


def route_lengths(tokens, units, vias, lengths, counts, unknown):
    """Wire length per metal and via count per cut layer of one ROUTED block."""
    layer = None
    last = None
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[position + 1]
            last = None
            position += 2
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
            continue
        if word == "TAPER":
            position += 1
            continue
        if word == "RECT":
            position += 7
            continue
        if word == "VIRTUAL":
            end = tokens.index(")", position)
            point = tokens[position + 2:end]
            last = (int(point[0]), int(point[1]))
            position = end + 1
            continue
        if word == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if last is not None and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            position = end + 1
            continue
        # any other word after a point is a via, which counts as single-cut
        # vias of the same resistance; the route goes on at its other metal
        cut, cuts = vias.get(word, (None, 0))
        if cut is None or cuts == 0:
            unknown.add(word)
        elif cut in counts:
            counts[cut] += 1 / cuts
            below, above = METALS[CUTS.index(cut)], METALS[CUTS.index(cut) + 1]
            layer = above if layer == below else below
        position += 1


def read_def_nets(path, vias, cut_layers):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    read_def_vias(text, vias, cut_layers)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise FitError(f"{path}: no NETS section")
    nets = {}
    unknown = set()
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = plain(tokens[1])
        lengths = dict.fromkeys(METALS, 0.0)
        counts = dict.fromkeys(CUTS, 0.0)
        clock = False
        position = 2
        while position < len(tokens):
            if tokens[position] == "+" and position + 1 < len(tokens):
                key = tokens[position + 1]
                if key == "USE":
                    clock = tokens[position + 2] == "CLOCK"
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    end = position + 1
                    while end < len(tokens) and tokens[end] != "+":
                        end += 1
                    route_lengths(tokens[position + 1:end], units, vias, lengths, counts, unknown)
                    position = end
                    continue
            position += 1
        nets[name] = (lengths, counts, clock)
    if unknown:
        raise FitError(f"{path}: vias without a definition: {' '.join(sorted(unknown))}")
    return nets


def read_spef(path):
    """Total capacitance (pF) with coupling, and summed resistance (ohm), per net."""
    names = {}
    nets = {}
    scale_c = scale_r = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section == "*NAME_MAP" and re.fullmatch(r"\*\d+", head):
                names[head] = words[1]
            elif head == "*C_UNIT":
                scale_c = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                scale_r = float(words[1]) * SPEF_UNITS[words[2].upper()]
            elif head == "*D_NET":
                key = words[1]
                net = plain(names.get(key, key))
                nets[net] = [0.0, 0.0, float(words[2])]
                section = head
            elif re.fullmatch(r"\*[A-Z_]+", head):
                section = head
            elif section == "*CAP":
                nets[net][0] += float(words[-1])
            elif section == "*RES":
                nets[net][1] += float(words[3])
    if scale_c is None or scale_r is None:
        raise FitError(f"{path}: no *C_UNIT or *R_UNIT")
    for values in nets.values():
        values[0] *= scale_c
        values[1] *= scale_r
        values[2] *= scale_c
    return nets


def least_squares(matrix, values, labels):
    solution, _, rank, _ = np.linalg.lstsq(matrix, values, rcond=None)
    if rank < matrix.shape[1]:
        raise FitError(f"fit of {', '.join(labels)} is underdetermined (rank {rank})")
    spread = values - matrix @ solution
    r_squared = 1.0 - (spread @ spread) / ((values - values.mean()) @ (values - values.mean()))
    return solution, r_squared


def read_platform(path):
    """Layer, via and wire values of a file of set_layer_rc and set_wire_rc lines."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_wire_rc":
            key = "clock" if "-clock" in words else "signal"
            options = dict(zip(words[2::2], words[3::2]))
        else:
            key = options.get("-layer") or options.get("-via")
        values[key] = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
    return values


def read_rules_resistance(path):
    """Resistance of each metal at its minimum width, in ohm/um, from OpenRCX rules."""
    values = {}
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r"^Metal (\d+) RESOVER 0$", line.strip())
        if match and index + 2 < len(lines):
            # rules give ohms per nanometre
            values[f"Metal{match.group(1)}"] = float(lines[index + 2].split()[-1]) * 1e3
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="nominal SPEF of the same layout")
    parser.add_argument("--lef", required=True, nargs="+", help="technology LEF")
    parser.add_argument("--rules", required=True, help="OpenRCX rules of the extraction")
    parser.add_argument("--platform", help="the platform's set_layer_rc file, for comparison")
    parser.add_argument("--source", required=True, help="run that made the layout, named in the output")
    parser.add_argument("--out", required=True, help="Tcl file of set_layer_rc and set_wire_rc lines")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        rules = read_rules_resistance(args.rules)
        vias, cut_layers = read_lef_vias(args.lef)
        routed = read_def_nets(args.def_file, vias, cut_layers)
        extracted = read_spef(args.spef)
    except (FitError, OSError) as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 1

    # nets with wires and parasitics; pad nets carry no wires
    names = sorted(name for name, (lengths, _, _) in routed.items()
                   if sum(lengths.values()) > 0 and name in extracted and extracted[name][1] > 0)
    unextracted = sorted(name for name, (lengths, _, _) in routed.items()
                         if sum(lengths.values()) > 0 and name not in extracted)
    if len(names) < 100:
        print(f"fit_layer_rc: only {len(names)} nets are both routed and extracted", file=sys.stderr)
        return 1
    length = np.array([[routed[name][0][metal] for metal in METALS] for name in names])
    via_count = np.array([[routed[name][1][cut] for cut in CUTS] for name in names])
    clock = np.array([routed[name][2] for name in names])
    capacitance = np.array([extracted[name][0] for name in names])
    resistance = np.array([extracted[name][1] for name in names])
    header_capacitance = np.array([extracted[name][2] for name in names])

    mismatch = np.abs(capacitance - header_capacitance) > 1e-4 * np.maximum(header_capacitance, 1e-6)
    if mismatch.any():
        print(f"fit_layer_rc: {mismatch.sum()} nets whose capacitance entries do not add up to their total",
              file=sys.stderr)
        return 1

    routed_metals = [index for index in range(len(METALS)) if length[:, index].sum() > 0]
    unrouted = [METALS[index] for index in range(len(METALS)) if index not in routed_metals]
    missing = [metal for metal in unrouted if metal not in rules]
    if missing or not routed_metals:
        print(f"fit_layer_rc: no routed wire and no rule for {', '.join(missing) or 'any layer'}", file=sys.stderr)
        return 1
    fitted = length[:, routed_metals]
    total = length.sum(axis=1)
    labels = [METALS[index] for index in routed_metals]

    # The wire values for the placement estimate are the slopes of a line
    # with an offset per net, because the offset (about six vias of the pin
    # connections) would otherwise inflate the resistance of long nets.
    try:
        c_fit, layer_c_r2 = least_squares(fitted, capacitance, labels)
        r_fit, layer_r_r2 = least_squares(np.hstack([fitted, via_count]), resistance, labels + CUTS)
        wire = {}
        for kind, chosen in (("signal", ~clock), ("clock", clock)):
            line = np.column_stack([total[chosen], np.ones(chosen.sum())])
            c_line, c_r2 = least_squares(line, capacitance[chosen], [kind, "offset"])
            r_line, r_r2 = least_squares(line, resistance[chosen], [kind, "offset"])
            wire[kind] = (r_line[0], c_line[0], r_r2, c_r2, int(chosen.sum()))
    except FitError as error:
        print(f"fit_layer_rc: {error}", file=sys.stderr)
        return 1

    negative = [label for label, value in zip(labels * 2 + CUTS, list(c_fit) + list(r_fit)) if value <= 0]
    negative += [kind for kind, values in wire.items() if min(values[:2]) <= 0]
    if negative:
        print(f"fit_layer_rc: fit gives no positive value for {', '.join(negative)}", file=sys.stderr)
        return 1

    layer_c = np.zeros(len(METALS))
    layer_r = np.zeros(len(METALS) + len(CUTS))
    for position, index in enumerate(routed_metals):
        layer_c[index] = c_fit[position]
        layer_r[index] = r_fit[position]
    layer_r[len(METALS):] = r_fit[len(routed_metals):]
    for metal in reversed(unrouted):
        index = METALS.index(metal)
        layer_r[index] = rules[metal]
        layer_c[index] = layer_c[index + 1] if index + 1 < len(METALS) else layer_c[routed_metals[-1]]

    platform = read_platform(args.platform) if args.platform else {}

    # liberty units of the kit: kohm and pF, lengths in um
    lines = [f"# generated by scripts/fit_layer_rc.py (make layer-rc) from the routed layout of"
             f" {args.source} and its nominal extraction; do not edit"]
    for corner, factor in CORNERS:
        for index, metal in enumerate(METALS):
            lines.append(f"set_layer_rc -corner {corner} -layer {metal}"
                         f" -resistance {layer_r[index] / 1e3:.5E} -capacitance {layer_c[index] * factor:.5E}")
        for index, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut}"
                         f" -resistance {layer_r[len(METALS) + index] / 1e3:.5E}")
        for kind in ("signal", "clock"):
            wire_r, wire_c = wire[kind][:2]
            lines.append(f"set_wire_rc -{kind} -corner {corner}"
                         f" -resistance {wire_r / 1e3:.5E} -capacitance {wire_c * factor:.5E}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"nets fitted: {len(names)} ({int(clock.sum())} clock), routed but not extracted: {len(unextracted)}",
              f"wire length: {total.sum():.0f} um, vias: {via_count.sum():.0f}",
              f"capacitance fit R2 {layer_c_r2:.4f}, resistance fit R2 {layer_r_r2:.4f}",
              "",
              f"layers without routed wire, from the rules and the layer above: {', '.join(unrouted) or 'none'}",
              "",
              "nominal values, the platform's and the rules' minimum-width resistance in brackets",
              f"{'layer':8} {'length um':>11} {'share':>6} {'ohm/um':>8} {'(platform)':>10} {'(rules)':>8}"
              f" {'fF/um':>7} {'(platform)':>10}"]
    for index, metal in enumerate(METALS):
        old_r, old_c = platform.get(metal, (float("nan"), float("nan")))
        share = length[:, index].sum() / total.sum()
        report.append(f"{metal:8} {length[:, index].sum():11.0f} {share:6.1%} {layer_r[index]:8.4f}"
                      f" {old_r * 1e3:10.4f} {rules.get(metal, float('nan')):8.4f}"
                      f" {layer_c[index] * 1e3:7.4f} {old_c * 1e3:10.4f}")
    report.append(f"{'via':8} {'count':>11} {'':6} {'ohm':>8} {'(platform)':>10}")
    for index, cut in enumerate(CUTS):
        old_r = platform.get(cut, (float("nan"),))[0]
        report.append(f"{cut:8} {via_count[:, index].sum():11.0f} {'':6} {layer_r[len(METALS) + index]:8.3f}"
                      f" {old_r * 1e3:10.3f}")
    report.append(f"{'wire':8} {'nets':>11} {'':6} {'ohm/um':>8} {'(platform)':>10} {'':8}"
                  f" {'fF/um':>7} {'(platform)':>10}")
    for kind in ("signal", "clock"):
        wire_r, wire_c, r_r2, c_r2, count = wire[kind]
        old_r, old_c = platform.get(kind, (float("nan"), float("nan")))
        report.append(f"{kind:8} {count:11d} {'':6} {wire_r:8.4f} {old_r * 1e3:10.4f} {'':8}"
                      f" {wire_c * 1e3:7.4f} {old_c * 1e3:10.4f}   R2 {r_r2:.3f} / {c_r2:.3f}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
