#!/usr/bin/env python3
"""Enable duty of clock-gated register groups in a workload simulation.

The duty of a group is the share of its clock's rising edges at which the
group's enable is high, sampled just before the edge, over the power window
of the run. Groups come either from a table of enable expressions over RTL
signals (--groups), or from the clock gate instances found in the dump
(scopes named u_gate_*, with the ports clk and enable). With --netlist, the
flops behind each gate of a synthesized or routed netlist are counted too.
"""

import argparse
import re
import sys
from collections import defaultdict

TOP = "abeokuta_bpm_tb.dut"
FLOP = re.compile(r"^\s*(sg13g2_s?dfrbpq?_\d+)\s+(\S+)\s*\(")


def window(log):
    figures = {}
    for line in open(log):
        match = re.match(r"FIGURE (steady_start_ns|steady_end_ns) (\d+)", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    if len(figures) != 2:
        sys.exit(f"gate_duty: no steady window in {log}")
    return figures["steady_start_ns"], figures["steady_end_ns"]


def read_groups(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 2)
        if len(fields) != 3:
            sys.exit(f"gate_duty: {path}:{number}: want name, clock and enable")
        groups.append(tuple(fields))
    return groups


def to_python(expression, names):
    """Verilog-like enable expression to a Python one over v[index] values."""
    def literal(match):
        base = {"b": 2, "d": 10, "h": 16}[match.group(2).lower()]
        return str(int(match.group(3).replace("_", ""), base))

    text = re.sub(r"\d+'([sS]?)([bBdDhH])([0-9a-fA-F_]+)", literal, expression)
    token = re.compile(r"\s+|&&|\|\||==|!=|>=|<=|[<>&|^~!()]|\d+|([A-Za-z_][\w.$]*(?:\[\d+\]\.[\w.$]*)*)(\[(\d+)(?::(\d+))?\])?")
    tokens = []
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            sys.exit(f"gate_duty: cannot read '{expression}' at '{text[position:]}'")
        position = match.end()
        word = match.group(0)
        if word.isspace():
            continue
        if match.group(1):
            index = names.setdefault(f"{TOP}.{match.group(1)}", len(names))
            value = f"v[{index}]"
            if match.group(3) is not None:
                high = int(match.group(3))
                low = int(match.group(4)) if match.group(4) is not None else high
                value = f"(({value} >> {low}) & {(1 << (high - low + 1)) - 1})"
            tokens.append(("value", value))
        elif word.isdigit():
            tokens.append(("value", word))
        else:
            tokens.append(("op", word))

    # Verilog's precedence, lowest first; every result is 0 or 1 but for bare values
    levels = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="]]
    python = {"||": "|", "&&": "&", "|": "|", "^": "^", "&": "&", "==": "==", "!=": "!=",
              "<": "<", "<=": "<=", ">": ">", ">=": ">="}

    def parse(level):
        if level == len(levels):
            kind, word = tokens.pop(0)
            if word in ("~", "!"):
                return f"(1 - bool({parse(level)}))"
            if word == "(":
                inner = parse(0)
                if tokens.pop(0)[1] != ")":
                    sys.exit(f"gate_duty: unbalanced '{expression}'")
                return inner
            if kind != "value":
                sys.exit(f"gate_duty: cannot read '{expression}' at '{word}'")
            return word
        left = parse(level + 1)
        while tokens and tokens[0][1] in levels[level]:
            operator = python[tokens.pop(0)[1]]
            right = parse(level + 1)
            if operator in ("==", "!=", "<", "<=", ">", ">="):
                left = f"int({left} {operator} {right})"
            else:
                left = f"({left} {operator} {right})"
        return left

    result = parse(0)
    if tokens:
        sys.exit(f"gate_duty: cannot read '{expression}' at '{tokens[0][1]}'")
    return result


def parse_header(handle):
    scopes = []
    codes = defaultdict(list)
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            codes[".".join(scopes + [words[4]])].append(words[3])
        elif words[0] == "$enddefinitions":
            return codes
    sys.exit("gate_duty: no end of definitions in the dump")


def value_of(text):
    if "x" in text or "z" in text or "X" in text or "Z" in text:
        return None
    return int(text, 2)


def measure(vcd, groups, start_ns, end_ns):
    """groups: list of (name, clock signal, enable expression); duty of each"""
    names = {}
    compiled = []
    for name, clock, expression in groups:
        clock_index = names.setdefault(f"{TOP}.{clock}", len(names))
        compiled.append((name, clock_index, compile(to_python(expression, names), name, "eval")))

    handle = open(vcd)
    codes = parse_header(handle)
    watch = defaultdict(list)
    for name, index in names.items():
        if name not in codes:
            sys.exit(f"gate_duty: {name} is not in the dump")
        watch[codes[name][0]].append(index)

    values = [None] * len(names)
    edges = [0] * len(compiled)
    enabled = [0] * len(compiled)
    unknown = [0] * len(compiled)
    start_ps = start_ns * 1000
    end_ps = end_ns * 1000
    time = 0

    def settle(changes):
        risen = {index for index, value in changes if index in clocks and values[index] == 0 and value == 1}
        if risen and start_ps <= time < end_ps:
            for number, (name, clock_index, code) in enumerate(compiled):
                if clock_index not in risen:
                    continue
                edges[number] += 1
                try:
                    state = eval(code, {}, {"v": values})
                except TypeError:
                    unknown[number] += 1
                    continue
                enabled[number] += 1 if state else 0
        for index, value in changes:
            values[index] = value

    clocks = {clock_index for _, clock_index, _ in compiled}
    changes = []
    for line in handle:
        head = line[:1]
        if head == "#":
            settle(changes)
            changes = []
            time = int(line[1:])
            if time > end_ps:
                break
        elif head in "01xzXZ":
            for index in watch.get(line[1:].strip(), ()):
                changes.append((index, value_of(head)))
        elif head in "bB":
            text, code = line[1:].split()
            for index in watch.get(code, ()):
                changes.append((index, value_of(text)))
    settle(changes)
    return [(name, edges[n], enabled[n], unknown[n]) for n, (name, _, _) in enumerate(compiled)]


def gates_in_dump(vcd):
    handle = open(vcd)
    codes = parse_header(handle)
    groups = []
    for name in codes:
        match = re.match(rf"{re.escape(TOP)}\.(.*\.u_gate_\w+)\.enable$", name)
        if match and f"{TOP}.{match.group(1)}.clk" in codes:
            groups.append((match.group(1), f"{match.group(1)}.clk", f"{match.group(1)}.enable"))
    return sorted(groups)


def flops_per_gate(netlist):
    text = open(netlist).read()
    cells = re.split(r";\s*\n", text)
    gate_nets = {}
    clock_of = defaultdict(int)
    for cell in cells:
        head = re.search(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", cell, re.M)
        if not head:
            continue
        master, name = head.group(1), head.group(2).lstrip("\\")
        if master == "sg13g2_slgcp_1":
            net = re.search(r"\.GCLK\s*\(\s*(\\\S+\s|[^)\s]+)", cell)
            gate_nets[net.group(1).strip()] = re.sub(r"\.u_cell$", "", name)
        elif re.match(r"sg13g2_s?dfrbpq?_\d+$", master):
            net = re.search(r"\.CLK\s*\(\s*(\\\S+\s|[^)\s]+)", cell)
            clock_of[net.group(1).strip()] += 1
    return {gate: clock_of.get(net, 0) for net, gate in gate_nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("log", help="the run's log, for its steady window")
    parser.add_argument("--groups", help="table of name, clock and enable expression")
    parser.add_argument("--netlist", help="netlist whose flops behind each gate are counted")
    args = parser.parse_args()

    start_ns, end_ns = window(args.log)
    groups = read_groups(args.groups) if args.groups else gates_in_dump(args.vcd)
    if not groups:
        sys.exit("gate_duty: no group to measure")
    counts = flops_per_gate(args.netlist) if args.netlist else {}
    print(f"window {start_ns} to {end_ns} ns")
    print(f"{'group':58} {'edges':>7} {'duty':>7} {'flops':>6}")
    status = 0
    for name, edges, enabled, unknown in measure(args.vcd, groups, start_ns, end_ns):
        if edges == 0 or unknown:
            print(f"{name:58} {edges:7d} {'?':>7}  ({unknown} edges with an unknown enable)")
            status = 1
            continue
        flops = counts.get(f"{name}", counts.get(f"u_core.{name}", "")) if counts else ""
        print(f"{name:58} {edges:7d} {enabled / edges:7.4f} {flops:>6}")
    if counts:
        for gate, flops in sorted(counts.items()):
            if flops == 0:
                print(f"gate_duty: gate {gate} drives no flop")
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
