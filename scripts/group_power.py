#!/usr/bin/env python3
"""Power of the clock-gated register groups before and after gating."""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"
REGISTER_CELL = re.compile(r"sg13g2_s?df")
TREE_CELL = re.compile(r"sg13g2_(buf|inv)_\d+$")
TREE_OUTPUT = {"X", "Y"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# a star in a gate path matches within one level of the name
ROWS = [
    ("position unit", "bank queue slots", ["u_core.u_position.banks[*].u_queue.entries[*].u_gate_slot"]),
    ("position unit", "request slots", ["u_core.u_position.u_requests.entries[*].u_gate_slot"]),
    ("position unit", "take", ["u_core.u_position.u_gate_take"]),
    ("position unit", "page information", ["u_core.u_position.pages[*].u_gate_info"]),
    ("position unit", "pending", ["u_core.u_position.u_gate_pending"]),
    ("position unit", "sums", ["u_core.u_position.u_gate_sums"]),
    ("position unit", "totals", ["u_core.u_position.u_gate_totals"]),
    ("position unit", "engine operands", ["u_core.u_position.engines[*].u_engine.u_gate_operands"]),
    ("position unit", "engine dividers", ["u_core.u_position.engines[*].u_engine.u_divider_*.u_gate_division"]),
    ("position unit", "result", ["u_core.u_position.u_gate_result"]),
    ("position unit", "frame", ["u_core.u_position.u_gate_frame"]),
    ("position unit", "baseline residuals", ["u_core.u_position.u_baseline.u_gate_lane0",
                                              "u_core.u_position.u_baseline.u_gate_lane1"]),
    ("position unit", "baselines", ["u_core.u_position.u_baseline.u_gate_lane*_baseline"]),
    ("position unit", "next baselines", ["u_core.u_position.u_baseline.buttons[*].u_gate_next"]),
    ("position unit", "baseline divider", ["u_core.u_position.u_baseline.u_divider.u_gate_division"]),
    ("input unit", "converter FIFO entries", ["u_core.u_adc.u_*_fifo.g_entry[*].u_gate_entry"]),
    ("input unit", "converter FIFO read registers", ["u_core.u_adc.u_*_fifo.u_gate_read_data"]),
    ("output link", "link FIFO entries", ["u_core.u_link.u_fifo.g_entry[*].u_gate_entry"]),
    ("output link", "link FIFO read register", ["u_core.u_link.u_fifo.u_gate_read_data"]),
    ("output link", "frame header", ["u_core.u_link.u_gate_frame"]),
    ("output link", "frame counters", ["u_core.u_link.u_gate_sent", "u_core.u_link.u_gate_dropped"]),
    ("output link", "fetch", ["u_core.u_link.u_gate_fetch"]),
    ("output link", "result words", ["u_core.u_link.u_gate_next", "u_core.u_link.u_gate_current"]),
    ("output link", "word index and CRC", ["u_core.u_link.u_gate_word", "u_core.u_link.u_gate_crc"]),
    ("register port", "configuration", ["u_core.u_spi.u_gate_freq", "u_core.u_spi.u_gate_turns",
                                         "u_core.u_spi.u_gate_window", "u_core.u_spi.u_gate_gains",
                                         "u_core.u_spi.u_gate_settings"]),
    ("register port", "drops", ["u_core.u_spi.u_gate_drops"]),
    ("register port", "table windows", ["u_core.u_spi.u_gate_sine", "u_core.u_spi.u_gate_coef0",
                                         "u_core.u_spi.u_gate_coef1"]),
    ("register port", "read return", ["u_core.u_spi.u_gate_return"]),
    ("phase queue", "queue slots", ["u_core.u_queue.g_slot[*].u_gate_slot"]),
    ("phase queue", "read registers", ["u_core.u_queue.u_gate_read0", "u_core.u_queue.u_gate_read1"]),
    ("phase tracker", "sample pipeline", ["u_core.u_tracker.u_gate_entry", "u_core.u_tracker.u_gate_stage*"]),
    ("phase tracker", "NCO phase", ["u_core.u_tracker.u_nco.u_gate_phase"]),
    ("phase tracker", "mixer state", ["u_core.u_tracker.u_mixer.u_gate_state"]),
    ("phase tracker", "phase error", ["u_core.u_tracker.u_error.u_gate_error"]),
    ("phase tracker", "loop terms", ["u_core.u_tracker.u_loop.u_gate_terms"]),
    ("phase tracker", "loop integral", ["u_core.u_tracker.u_loop.u_gate_integral"]),
    ("phase tracker", "divider operands", ["u_core.u_tracker.u_step_divider.u_gate_*",
                                            "u_core.u_tracker.u_amplitude_divider.u_gate_*"]),
    ("phase tracker", "acquisition", ["u_core.u_tracker.u_acq.u_gate_*"]),
    ("resampler lanes", "pop", ["u_core.u_lane*.u_gate_pop"]),
    ("resampler lanes", "page", ["u_core.u_lane*.u_gate_page"]),
    ("resampler lanes", "word", ["u_core.u_lane*.u_gate_word"]),
    ("resampler lanes", "table low half", ["u_core.u_lane*.u_gate_low_half"]),
    ("resampler lanes", "residual", ["u_core.u_lane*.u_gate_residual_*"]),
    ("bin accumulators", "sweep", ["u_core.u_acc_*.u_gate_sweep"]),
]


class InputError(Exception):
    pass


def readable(path):
    if not path.is_file():
        raise InputError(f"{path} is missing")
    return path.read_text()


def pattern(glob):
    return re.compile("".join("[^.]*" if part == "*" else re.escape(part)
                              for part in re.split(r"(\*)", glob)) + "$")


def read_netlist(path):
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    cells = {}
    pins = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    for match in statement.finditer(readable(path)):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = {}
        for pin, net in connection.findall(body):
            net = net.lstrip("\\")
            if not net:
                continue
            pins[name][pin] = net
            if pin in OUTPUT_PINS:
                drivers[net].append(name)
            else:
                loads[net].append((name, pin))
    if not any(cell == GATE_CELL for cell in cells.values()):
        raise InputError(f"{path}: no {GATE_CELL} instance")
    return cells, pins, loads, drivers


def read_power(path):
    lines = readable(path).splitlines()
    if not lines:
        raise InputError(f"{path} is empty")
    header = lines[0].split("\t")
    try:
        columns = [header.index(name) for name in ("instance", "cell", "total_w")]
    except ValueError:
        raise InputError(f"{path}:1: no instance, cell or total_w column in the header") from None
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        name, cell, total = (fields[column] for column in columns)
        try:
            total = float(total)
        except ValueError:
            raise InputError(f"{path}:{number}: total_w '{total}' is no number") from None
        if not math.isfinite(total) or total < 0:
            raise InputError(f"{path}:{number}: total_w {total} is out of range")
        if name in table:
            raise InputError(f"{path}:{number}: {name} is listed twice")
        table[name] = (cell, total)
    return table


def read_duty(path):
    duty = {}
    for number, line in enumerate(readable(path).splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("window", "group"):
            continue
        try:
            gate, edges, share, flops = fields[0], int(fields[1]), float(fields[2]), int(fields[3])
        except (ValueError, IndexError):
            raise InputError(f"{path}:{number}: cannot read '{line}'") from None
        if len(fields) != 4 or not 0 <= share <= 1 or edges < 0:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        if gate in duty:
            raise InputError(f"{path}:{number}: {gate} is listed twice")
        duty[gate] = (share, flops)
    if not duty:
        raise InputError(f"{path}: no gates")
    return duty


def read_renames(path):
    renames = {}
    for number, line in enumerate(readable(path).splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise InputError(f"{path}:{number}: an old and a new name are expected")
        old, new = fields
        bits = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", old)
        if bits:
            high, low = int(bits.group(2)), int(bits.group(3))
            if high < low:
                raise InputError(f"{path}:{number}: range of {old} is reversed")
            entry = (bits.group(1), low, high)
        else:
            entry = (old, None, None)
        if new in renames:
            raise InputError(f"{path}:{number}: {new} is the new name of two registers")
        renames[new] = entry
    return renames


def old_bit(bit, renames):
    indexed = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if indexed and indexed.group(1) in renames:
        old, low, high = renames[indexed.group(1)]
        index = int(indexed.group(2))
        if low is None:
            return f"{old}[{index}]"
        if low + index > high:
            raise InputError(f"{bit} lies outside the range {old}[{high}:{low}] that it was renamed from")
        return f"{old}[{low + index}]"
    if bit in renames:
        old, low, high = renames[bit]
        if low is None:
            return old
        if low != high:
            raise InputError(f"single bit {bit} was renamed from the range {old}[{high}:{low}]")
        return f"{old}[{low}]"
    return bit


def register_bit(instance):
    return instance.split("$", 1)[0]


def trace(flop, cells, pins, drivers):
    tree = []
    net = pins[flop].get("CLK")
    if net is None:
        raise InputError(f"{flop} has no clock connection")
    while net is not None and len(tree) < 64:
        sources = drivers.get(net, [])
        if len(sources) != 1:
            return None, tree
        source = sources[0]
        if cells[source] == GATE_CELL and pins[source].get("GCLK") == net:
            return source, tree
        if not TREE_CELL.match(cells[source]):
            return None, tree
        tree.append(source)
        net = pins[source].get("A")
    raise InputError(f"the clock of {flop} could not be traced to its root")


def branch_loads(gate, cells, pins, loads):
    # every load below the gate must be a tree cell or a flop clock pin, else its power goes uncounted
    stray = []
    pending = [pins[gate].get("GCLK")]
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            if TREE_CELL.match(cells[name]) and pin == "A":
                pending.extend(net for pin, net in pins[name].items() if pin in TREE_OUTPUT)
            elif not (REGISTER_CELL.match(cells[name]) and pin == "CLK"):
                stray.append(f"{name}.{pin}")
    return stray


def total(names, table, cells, label, missing):
    power = 0.0
    for name in names:
        if name not in table:
            missing.append(f"{name} is not in the {label} power table")
            continue
        cell, watts = table[name]
        if cells is not None and cells[name] != cell:
            missing.append(f"{name} is {cells[name]} in the netlist but {cell} in the {label} power table")
        power += watts
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of release 1.1")
    parser.add_argument("--after", type=Path, required=True, help="instance power table of release 1.1")
    parser.add_argument("--before", type=Path, required=True, help="instance power table of release 1.0")
    parser.add_argument("--duty", type=Path, default=Path("build/gate_duty/a/duty.txt"))
    parser.add_argument("--renames", type=Path, default=Path("tests/gating/release_1_0.registers"))
    options = parser.parse_args()

    cells, pins, loads, drivers = read_netlist(options.netlist)
    after = read_power(options.after)
    before = read_power(options.before)
    duty = read_duty(options.duty)
    renames = read_renames(options.renames)
    problems = []

    # flops behind each gate
    flops = sorted(name for name, cell in cells.items() if REGISTER_CELL.match(cell))
    behind = defaultdict(list)
    tree = defaultdict(set)
    ungated = []
    for flop in flops:
        gate, cells_above = trace(flop, cells, pins, drivers)
        if gate is None:
            ungated.append(flop)
            continue
        behind[gate].append(flop)
        tree[gate].update(cells_above)
    gates = sorted(name for name, cell in cells.items() if cell == GATE_CELL)
    for gate in gates:
        if not gate.endswith(".u_cell"):
            problems.append(f"gate {gate} is not the u_cell of a clock_gate wrapper")
        if not behind[gate]:
            problems.append(f"gate {gate} clocks no flop")
        problems.extend(f"gated clock of {gate} reaches {load}, which is no flop clock pin"
                        for load in branch_loads(gate, cells, pins, loads))

    # gate duty
    paths = {gate: gate.removesuffix(".u_cell") for gate in gates}
    for gate, path in paths.items():
        if path not in duty:
            problems.append(f"gate {path} has no line in {options.duty}")
        elif duty[path][1] != len(behind[gate]):
            problems.append(f"gate {path} clocks {len(behind[gate])} flops in the netlist "
                            f"and {duty[path][1]} in {options.duty}")
    problems.extend(f"{options.duty} lists {path}, which is not in the netlist"
                    for path in sorted(set(duty) - set(paths.values())))

    # gates into rows
    members = defaultdict(list)
    compiled = [[pattern(glob) for glob in globs] for _, _, globs in ROWS]
    for gate, path in paths.items():
        rows = [index for index, patterns in enumerate(compiled) if any(p.match(path) for p in patterns)]
        if len(rows) != 1:
            problems.append(f"gate {path} matches {len(rows)} rows")
            continue
        members[rows[0]].append(gate)
    problems.extend(f"row '{unit} / {group}' matches no gate"
                    for index, (unit, group, _) in enumerate(ROWS) if not members[index])

    # release 1.0 flops by register bit
    earlier = defaultdict(list)
    for name, (cell, _) in before.items():
        if REGISTER_CELL.match(cell):
            earlier[register_bit(name)].append(name)
    claimed = {}

    def before_power(group_flops):
        names = []
        for flop in group_flops:
            try:
                bit = old_bit(register_bit(flop), renames)
            except InputError as error:
                problems.append(str(error))
                continue
            found = earlier.get(bit, [])
            if not found:
                problems.append(f"{flop} maps to {bit}, which is no flop in the release 1.0 power table")
                continue
            if len(found) > 1:
                problems.append(f"{flop} maps to {bit}, which names {len(found)} flops in the release 1.0 power table")
                continue
            if found[0] in claimed:
                problems.append(f"{flop} and {claimed[found[0]]} both map to {found[0]}")
            claimed[found[0]] = flop
            names.append(found[0])
        return total(names, before, None, "release 1.0", problems)

    results = []
    for index, (unit, group, _) in enumerate(ROWS):
        row_gates = members[index]
        row_flops = [flop for gate in row_gates for flop in behind[gate]]
        buffers = set().union(*(tree[gate] for gate in row_gates))
        power_after = total(row_flops + sorted(buffers) + row_gates, after, cells, "release 1.1", problems)
        power_before = before_power(row_flops)
        weighted = sum(duty[paths[gate]][0] * len(behind[gate]) for gate in row_gates if paths[gate] in duty)
        share = weighted / len(row_flops) if row_flops else 0.0
        results.append((unit, group, len(row_gates), len(row_flops), share, power_before, power_after))

    ungated_after = total(ungated, after, cells, "release 1.1", problems)
    rest = [name for names in earlier.values() for name in names if name not in claimed]
    ungated_before = total(rest, before, None, "release 1.0", problems)

    if problems:
        for problem in problems[:40]:
            print(f"group_power: {problem}", file=sys.stderr)
        if len(problems) > 40:
            print(f"group_power: and {len(problems) - 40} more", file=sys.stderr)
        sys.exit(1)

    # table
    def line(*entries):
        return "   * - " + "\n     - ".join(entries)

    def figures(unit, group, gates, count, share, power_before, power_after):
        return line(unit, group, str(gates), f"{count:,}", f"{share:.3f}",
                    f"{power_before * 1e3:.3f}", f"{power_after * 1e3:.3f}")

    def summed(rows):
        count = sum(row[3] for row in rows)
        share = sum(row[3] * row[4] for row in rows) / count
        return sum(row[2] for row in rows), count, share, sum(row[5] for row in rows), sum(row[6] for row in rows)

    out = [".. list-table::", "   :header-rows: 1", "   :widths: 16 24 8 8 8 12 12", ""]
    out.append(line("unit", "group", "gates", "flops", "duty", "before, flops alone (mW)",
                    "after, flops, branch and gate (mW)"))
    for index, result in enumerate(results):
        out.append(figures(*result))
        if index + 1 == len(results) or results[index + 1][0] != result[0]:
            out.append(figures(result[0], "unit total", *summed([row for row in results if row[0] == result[0]])))
    gated = summed(results)
    out.append(figures("chip", "all gated flops", *gated))
    count = f"{len(ungated):,}"
    if len(rest) != len(ungated):
        count += f" (release 1.0: {len(rest):,})"
    out.append(line("chip", "ungated flops", "", count, "", f"{ungated_before * 1e3:.3f}", f"{ungated_after * 1e3:.3f}"))
    print("\n".join(out))
    print()
    print(f"Gated flops: {gated[1]:,} behind {gated[0]} gates, flop-weighted duty {gated[2]:.3f}, "
          f"{gated[3] * 1e3:.2f} mW before (flops alone, since release 1.0's recirculating multiplexers "
          f"cannot be identified) and {gated[4] * 1e3:.2f} mW after (flops, branch buffers and gates). "
          f"Ungated flops: {len(ungated):,}, {ungated_before * 1e3:.2f} mW before and {ungated_after * 1e3:.2f} mW after.")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"group_power: {error}")
