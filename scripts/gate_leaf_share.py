#!/usr/bin/env python3
"""Power of gated register groups against release 1.0, leaf buffers counted."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import group_power as gp  # noqa: E402

GROUPS = {
    "sample pipeline": ["u_core.u_tracker.u_gate_stage1", "u_core.u_tracker.u_gate_stage2",
                        "u_core.u_tracker.u_gate_stage3", "u_core.u_tracker.u_gate_entry"],
    "NCO phase": ["u_core.u_tracker.u_nco.u_gate_phase"],
    "mixer state": ["u_core.u_tracker.u_mixer.u_gate_state"],
    "link FIFO read register": ["u_core.u_link.u_fifo.u_gate_read_data"],
    "phase queue read registers": ["u_core.u_queue.u_gate_read0", "u_core.u_queue.u_gate_read1"],
}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")


def read_ungated(path):
    """Cells, pins, loads and drivers of a netlist without clock gates."""
    cells, pins, loads, drivers = {}, {}, defaultdict(list), defaultdict(list)
    for match in STATEMENT.finditer(path.read_text()):
        cell, name, body = match.groups()
        if cell in gp.KEYWORDS:
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = net.lstrip("\\")
            if not net:
                continue
            pins[name][pin] = net
            if pin in gp.OUTPUT_PINS:
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))
    return cells, pins, loads, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="gated final netlist")
    parser.add_argument("--power", required=True, type=Path, help="its sign-off power/instances.tsv")
    parser.add_argument("--netlist-1-0", required=True, type=Path, help="release 1.0 final netlist")
    parser.add_argument("--power-1-0", required=True, type=Path, help="its sign-off power/instances.tsv")
    args = parser.parse_args()

    cells, pins, _, drivers = gp.read_netlist(args.netlist)
    power = gp.read_power(args.power)
    cells0, pins0, loads0, drivers0 = read_ungated(args.netlist_1_0)
    power0 = gp.read_power(args.power_1_0)

    behind, branch = defaultdict(list), defaultdict(set)
    for name, cell in cells.items():
        if gp.REGISTER_CELL.match(cell):
            gate, above = gp.trace(name, cells, pins, drivers)
            if gate:
                behind[gate].append(name)
                branch[gate].update(above)
    bits0 = defaultdict(list)
    for name, cell in cells0.items():
        if gp.REGISTER_CELL.match(cell):
            bits0[gp.register_bit(name)].append(name)

    # each release 1.0 flop takes its driving buffer's power over that net's loads
    def leaf_share(flops):
        total = 0.0
        for flop in flops:
            net = pins0[flop]["CLK"]
            driver = drivers0[net]
            if len(driver) == 1 and gp.TREE_CELL.match(cells0[driver[0]]):
                total += power0[driver[0]][1] / len(loads0[net])
        return total

    print(f"{'group':28} {'flops':>5} {'1.0 flops':>9} {'1.0 leaves':>10} {'before':>7} "
          f"{'1.1 flops':>9} {'gates':>6} {'after':>7} {'saving':>7}  (mW)")
    status = 0
    for group, gates in GROUPS.items():
        flops, buffers, gate_power = [], set(), 0.0
        for gate in gates:
            cell = gate + ".u_cell"
            if cell not in power:
                print(f"{group}: gate {cell} not in the power report", file=sys.stderr)
                status = 1
                continue
            flops += behind[cell]
            buffers |= branch[cell]
            gate_power += power[cell][1]
        flops0 = [n for f in flops for n in bits0.get(gp.register_bit(f), [])]
        if not flops or len(flops0) != len(flops):
            print(f"{group}: {len(flops)} gated flops, {len(flops0)} found in release 1.0", file=sys.stderr)
            status = 1
            continue
        flop_power0 = sum(power0[f][1] for f in flops0)
        leaves0 = leaf_share(flops0)
        flop_power = sum(power[f][1] for f in flops)
        gates_power = sum(power[b][1] for b in buffers) + gate_power
        before = flop_power0 + leaves0
        after = flop_power + gates_power
        print(f"{group:28} {len(flops):5d} {flop_power0 * 1e3:9.3f} {leaves0 * 1e3:10.3f} {before * 1e3:7.3f} "
              f"{flop_power * 1e3:9.3f} {gates_power * 1e3:6.3f} {after * 1e3:7.3f} {(before - after) * 1e3:7.3f}")
    return status


if __name__ == "__main__":
    sys.exit(main())
