#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

# Cells and macros over the core area at global placement, in percent, as
# planned for release 1.2's outline. The tolerance of 5 points covers the
# spread of cell area between synthesis runs and a change of TAPS by one; a
# wider miss means the core must be resized.
UTILIZATION_TARGET = 72.8
UTILIZATION_TOLERANCE = 5.0

CHAINS = 8
CHAIN_BALANCE = 0.10
SCAN_INPUTS = ["u_pad_adc_a_0", "u_pad_adc_a_1", "u_pad_adc_a_2", "u_pad_adc_a_3",
               "u_pad_adc_a_4", "u_pad_adc_a_5", "u_pad_adc_a_6", "u_pad_adc_b_0"]
SCAN_OUTPUTS = [f"u_pad_out_data_{k}" for k in range(CHAINS)]
SYNCHRONIZER_FIRST_STAGE = re.compile(r"[./]stage(\[\d+\])?(\$|$)")

# macro rows in core coordinates (um): x of the west edge; the gap from the
# core's north edge to the macro's north edge, the south edge's offset from
# the core's centre line, or the south edge's height; and the orientation
MACROS = {
    "u_acc_a.u_bank": (259.68, ("top", 30), "N"),
    "u_acc_b.u_bank": (984.48, ("top", 30), "N"),
    "u_tracker.u_sine": (130.08, ("centre", 177.66), "N"),
    "u_position.u_results": (885.6, ("centre", 170.1), "N"),
    "u_lane1.u_coef": (130.08, ("centre", -64.4), "N"),
    "u_lane0.u_coef": (130.08, ("centre", 0.0), "FS"),
    "u_acc_c.u_bank": (259.68, ("bottom", 30), "FS"),
    "u_acc_d.u_bank": (984.48, ("bottom", 30), "FS"),
}
MACRO_TOLERANCE = 5.0

# pads on each side: named pads, then counts of converter data and supply pads
ADC_DATA = re.compile(r"u_pad_adc_(a|b|c|d|ref)_\d$")
SIDES = {
    "west": ({"u_pad_adc_clk"}, {"adc": 14, "vdd": 1, "vss": 1, "iovdd": 0, "iovss": 0}),
    "north": ({"u_pad_clk_core", "u_pad_rst_n", "u_pad_ramp_start", "u_pad_spi_sck",
               "u_pad_spi_cs_n", "u_pad_spi_mosi", "u_pad_spi_miso"},
              {"adc": 9, "vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1}),
    "south": ({"u_pad_test_mode", "u_pad_scan_en"},
              {"adc": 12, "vdd": 1, "vss": 1, "iovdd": 2, "iovss": 2}),
    "east": ({"u_pad_out_clk"} | {f"u_pad_out_data_{k}" for k in range(8)},
             {"adc": 0, "vdd": 1, "vss": 1, "iovdd": 2, "iovss": 2}),
}
SUPPLY = re.compile(r"u_pad_(vdd|vss|iovdd|iovss)_\w+$")
CENTRED_TOLERANCE = 40.0


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*[?:+]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS":
                    sizes[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "rows": [], "blockages": [], "nets": {}, "pins": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               (int(x) + int(count_x) * int(step_x)) / units,
                               int(y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        component = {"master": master, "status": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / units,
                             y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][unescape(name)] = component

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for entry in blockages.group(1).split(";"):
            match = re.search(r"-\s+PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              entry, re.S)
            if match:
                design["blockages"].append({
                    "soft": "SOFT" in match.group(1),
                    "box": [int(v) / units for v in match.groups()[1:]]})

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in nets.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = unescape(match.group(1))
        body = match.group(2).split("+")[0]
        design["nets"][name] = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
    return design


def mutate(design, settings, case):
    """Apply the edits of a test case to the parsed design and settings."""
    for edit in case.get("edits", []):
        kind = edit["kind"]
        if kind == "setting":
            settings[edit["name"]] = edit["value"]
        elif kind == "orient":
            find_component(design, edit["pattern"])["orient"] = edit["value"]
        elif kind == "move":
            component = find_component(design, edit["pattern"])
            component["x"], component["y"] = edit["x"], edit["y"]
        elif kind == "drop_blockages":
            design["blockages"] = [b for b in design["blockages"] if not b["soft"]]
        elif kind == "cut_chain":
            # the scan input no longer reaches the chain's test-mode gate
            start = SCAN_INPUTS[edit["chain"]]
            for net, pins in design["nets"].items():
                if (start, "p2c") in pins:
                    design["nets"][net] = [(c, p) for c, p in pins
                                           if p != "SCD" and not c.startswith("scan_in_gate_")]
        else:
            raise ValueError(f"unknown edit {kind}")


def find_component(design, pattern):
    for name, component in design["components"].items():
        if re.search(pattern, name):
            return component
    raise KeyError(pattern)


def box(component, sizes):
    width, height = sizes[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, settings, sizes):
    findings = []
    figures = {}
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]

    # utilization
    cell_area = macro_area = 0.0
    for name, component in components.items():
        kind = sizes.get(component["master"], {}).get("class")
        if kind is None:
            findings.append(f"no LEF for {component['master']}")
            continue
        width, height = sizes[component["master"]]["size"]
        if kind == "CORE":
            cell_area += width * height
        elif kind == "BLOCK":
            macro_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    figures["utilization_pct"] = round(utilization, 2)
    figures["cell_area_um2"] = round(cell_area)
    figures["macro_area_um2"] = round(macro_area)
    if abs(utilization - UTILIZATION_TARGET) > UTILIZATION_TOLERANCE:
        findings.append(f"utilization {utilization:.1f}% is outside "
                        f"{UTILIZATION_TARGET:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")

    # macros: rows, orientation, fixed, keep-outs
    halo_x, halo_y = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    macro_boxes = {}
    for path, (x, (edge, y), orient) in MACROS.items():
        pattern = re.compile(path.replace(".", "[./]") + r"[./]u_macro$")
        matches = [n for n, c in components.items()
                   if pattern.search(n) and sizes.get(c["master"], {}).get("class") == "BLOCK"]
        if len(matches) != 1:
            findings.append(f"macro {path}: {len(matches)} instances")
            continue
        component = components[matches[0]]
        if component["status"] not in ("FIXED", "FIRM"):
            findings.append(f"macro {path} is not fixed ({component['status']})")
        if component["orient"] != orient:
            findings.append(f"macro {path} is {component['orient']}, not {orient}")
        outline = box(component, sizes)
        macro_boxes[path] = outline
        if edge == "top":
            actual_y = core[3] - outline[3]
        elif edge == "centre":
            actual_y = outline[1] - (core[1] + core[3]) / 2
        else:
            actual_y = outline[1] - core[1]
        if abs(outline[0] - core[0] - x) > MACRO_TOLERANCE or abs(actual_y - y) > MACRO_TOLERANCE:
            findings.append(f"macro {path} at ({outline[0] - core[0]:.1f}, {actual_y:.1f}), "
                            f"not ({x}, {y}) in its row")
        keepout = (outline[0] - halo_x + 0.01, outline[1] - halo_y + 0.01,
                   outline[2] + halo_x - 0.01, outline[3] + halo_y - 0.01)
        for row in design["rows"]:
            row_box = (row[0], row[1], row[2], row[1] + 3.78)
            if overlaps(row_box, keepout):
                findings.append(f"macro {path}: rows inside its {halo_x:g} x {halo_y:g} um halo")
                break
    for a in macro_boxes:
        for b in macro_boxes:
            if a < b and overlaps(macro_boxes[a], macro_boxes[b]):
                findings.append(f"macros {a} and {b} overlap")

    # soft blockages over the channels between edge-row macros
    channels = [("u_acc_a.u_bank", "u_acc_b.u_bank"),
                ("u_acc_c.u_bank", "u_acc_d.u_bank")]
    soft = [b["box"] for b in design["blockages"] if b["soft"]]
    figures["soft_blockages"] = len(soft)
    for west, east in channels:
        if west not in macro_boxes or east not in macro_boxes:
            continue
        y0 = max(macro_boxes[west][1], macro_boxes[east][1])
        y1 = min(macro_boxes[west][3], macro_boxes[east][3])
        middle = ((macro_boxes[west][2] + macro_boxes[east][0]) / 2, (y0 + y1) / 2)
        if not any(b[0] <= middle[0] <= b[2] and b[1] <= middle[1] <= b[3] for b in soft):
            findings.append(f"channel between {west} and {east} has no soft blockage")

    # pads: side, count, centred clocks, fillers beside supply pads
    die = design["die"]
    pads = {n: c for n, c in components.items() if n.startswith("u_pad_") and c["status"]}
    side_of = {}
    for name, component in pads.items():
        x0, y0, x1, y1 = box(component, sizes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        distances = {"west": centre[0] - die[0], "east": die[2] - centre[0],
                     "south": centre[1] - die[1], "north": die[3] - centre[1]}
        side_of[name] = min(distances, key=distances.get)
    for side, (named, counts) in SIDES.items():
        on_side = {n for n, s in side_of.items() if s == side}
        for name in sorted(named - on_side):
            findings.append(f"pad {name} is not on the {side} side")
        tally = defaultdict(int)
        for name in on_side:
            if ADC_DATA.match(name):
                tally["adc"] += 1
            elif SUPPLY.match(name):
                tally[SUPPLY.match(name).group(1)] += 1
        for kind, count in counts.items():
            if tally[kind] != count:
                findings.append(f"{side} side has {tally[kind]} {kind} pads, not {count}")
        figures[f"pads_{side}"] = len(on_side)
    die_centre_y = (die[1] + die[3]) / 2
    for name in ("u_pad_adc_clk", "u_pad_out_clk"):
        if name in pads:
            x0, y0, x1, y1 = box(pads[name], sizes)
            if abs((y0 + y1) / 2 - die_centre_y) > CENTRED_TOLERANCE:
                findings.append(f"pad {name} is not at the centre of its side")
    if "u_pad_clk_core" in pads and {"u_acc_a.u_bank", "u_acc_b.u_bank"} <= set(macro_boxes):
        x0, _, x1, _ = box(pads["u_pad_clk_core"], sizes)
        if not macro_boxes["u_acc_a.u_bank"][2] <= (x0 + x1) / 2 <= macro_boxes["u_acc_b.u_bank"][0]:
            findings.append("pad u_pad_clk_core is not above the gap between banks a and b")
    neighbours = [(n, box(c, sizes)) for n, c in components.items()
                  if c["status"] and sizes.get(c["master"], {}).get("class") == "PAD"
                  and not c["master"].startswith(("sg13g2_Filler", "bondpad"))]
    for name in pads:
        if not SUPPLY.match(name):
            continue
        x0, y0, x1, y1 = box(pads[name], sizes)
        reach = (x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5)
        for other, outline in neighbours:
            if other != name and overlaps(reach, outline):
                findings.append(f"supply pad {name} abuts {other} without a filler")

    # scan chains, from each scan input pad through the scan data pins
    loads = design["nets"]
    net_of = {}
    for net, pins in loads.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    # spare flops (flow/spare_cells.tcl) are in no chain
    scan_flops = {n for n, c in components.items()
                  if c["master"].startswith("sg13g2_sdf") and not n.startswith("spare_")}
    chained = set()
    lengths = []
    for index, (start, end) in enumerate(zip(SCAN_INPUTS, SCAN_OUTPUTS)):
        net = net_of.get((start, "p2c"))
        # the test-mode gate at the chain input
        gates = [c for c, p in loads.get(net, []) if p == "A" and c.startswith("scan_in_gate_")]
        if len(gates) == 1:
            net = net_of.get((gates[0], "X"))
        flops = []
        last = None
        reached = False
        for _ in range(len(scan_flops) + 100):
            step = [(c, p) for c, p in loads.get(net, []) if p == "SCD"
                    or (p == "D" and components.get(c, {}).get("master", "").startswith("sg13g2_dllr"))
                    or (p == "A1" and net_of.get((c, "X")) == net_of.get((end, "c2p")))]
            if len(step) != 1:
                break
            component, pin = step[0]
            if pin == "A1":
                reached = True
                break
            if pin == "SCD":
                flops.append(component)
                last = component
            net = net_of.get((component, "Q"))
        chained.update(flops)
        lengths.append(len(flops))
        if not reached:
            findings.append(f"scan chain {index} from {start} does not reach {end} "
                            f"(broken after {len(flops)} flops)")
        elif last and SYNCHRONIZER_FIRST_STAGE.search(last):
            findings.append(f"scan chain {index} ends on synchronizer flop {last}")
    figures["scan_chains"] = lengths
    figures["scan_flops"] = len(scan_flops)
    if lengths and max(lengths) and (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
        findings.append(f"scan chains unbalanced: {min(lengths)} to {max(lengths)} flops")
    if scan_flops - chained:
        findings.append(f"{len(scan_flops - chained)} scan flops are on no chain")
    plain = [n for n, c in components.items() if re.match(r"sg13g2_dfrbp", c["master"])]
    if plain:
        findings.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")

    # routing layers
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    figures["routing_layers"] = f"{layers[0]}-{layers[1]}"
    if layers != ("Metal2", "Metal5"):
        findings.append(f"signal routing layers are {layers[0]} to {layers[1]}, not Metal2 to Metal5")
    return figures, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--case", help="test case whose edits are applied before the check")
    args = parser.parse_args()

    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if not os.environ.get(variable):
            sys.exit(f"check_floorplan: {variable} is not set")
    lefs = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/*.lef")))
    lefs += sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef")))
    sizes = read_lefs(lefs)
    settings = read_config(args.config)
    design = read_def(args.def_file)

    expected = []
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        mutate(design, settings, case)
        expected = case.get("expect", [])

    figures, findings = check(design, settings, sizes)
    for key, value in figures.items():
        print(f"{key}: {value}")
    for finding in findings:
        print(f"FAIL {finding}")
    missing = [e for e in expected if not any(re.search(e, f) for f in findings)]
    for pattern in missing:
        print(f"MISSED expected finding: {pattern}")
    if missing:
        return 2
    if findings:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
