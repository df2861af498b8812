#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_MODELS = PDK / "sg13g2_io/verilog/sg13g2_io.v"
SRAM_DIR = PDK / "sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

SCAN_INPUTS = ["u_pad_adc_a_0", "u_pad_adc_a_1", "u_pad_adc_a_2", "u_pad_adc_a_3",
               "u_pad_adc_a_4", "u_pad_adc_a_5", "u_pad_adc_a_6", "u_pad_adc_b_0"]
SCAN_OUTPUTS = [f"u_pad_out_data_{k}" for k in range(8)]
CLOCK_PADS = ["u_pad_clk_core", "u_pad_adc_clk", "u_pad_spi_sck"]
PERIOD = 40
INPUT_TIME = 10
SAMPLE_TIME = 35

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)


def log(message):
    print(message, flush=True)


def die(message):
    # exit code 2: the check could not run, as opposed to 1, a failed chain
    print(message, file=sys.stderr, flush=True)
    sys.exit(2)


# Cells from the Liberty. Latch outputs get a small delay, so that a lockup
# latch that opens on the edge at which the next flop captures misses that
# edge, as it does in silicon once hold is met.
def cell_models(work):
    raw = work / "cells_raw.v"
    models = work / "cells.v"
    if models.exists():
        return models
    subprocess.run(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {raw}"],
                   check=True)
    out = ["`timescale 1ns/1ps"]
    for module in re.split(r"(?=^module )", raw.read_text(), flags=re.M):
        if "\nmodule" not in "\n" + module:
            continue
        outputs = set(re.findall(r"^\s*output\s+(\w+);", module, re.M))
        if re.search(r"^\s*reg ", module, re.M) and "posedge" not in module:
            for name in outputs:
                module = re.sub(rf"^(\s*)assign {name} =", rf"\1assign #0.1 {name} =", module, flags=re.M)
        out.append(module.rstrip())
    models.write_text("\n".join(out) + "\n")
    return models


# the kit's pad models with the pad pin in the signal's direction, because
# Verilator refuses an inout on an input port
def pad_models(work):
    out = []
    for module in re.split(r"(?=^module )", PAD_MODELS.read_text(), flags=re.M):
        name = re.match(r"module (\w+)", module)
        if name and name.group(1) == "sg13g2_IOPadIn":
            module = re.sub(r"^(\s*)inout pad;", r"\1input pad;", module, flags=re.M)
        elif name and re.fullmatch(r"sg13g2_IOPadOut\d+mA", name.group(1)):
            module = re.sub(r"^(\s*)inout pad;", r"\1output pad;", module, flags=re.M)
        out.append(module)
    path = work / "pads.v"
    path.write_text("".join(out))
    return path


def output_pins(models):
    pins = {}
    for module, body in re.findall(r"^module (\w+)\((.*?)^endmodule", models.read_text(), re.S | re.M):
        pins[module] = set(re.findall(r"^\s*output\s+(\w+);", body, re.M))
    pins["sg13g2_IOPadIn"] = {"p2c"}
    pins["sg13g2_lgcp_1"] = {"GCLK"}
    pins["sg13g2_slgcp_1"] = {"GCLK"}
    return pins


def read_netlist(path):
    text = path.read_text()
    body = text[text.index(");") + 2:]
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
        instances[name.strip()] = (cell, pins)
    assignments = [(target.strip(), source.strip()) for target, source in ASSIGNMENT.findall(body)]
    return text, instances, assignments


class Netlist:
    def __init__(self, instances, assignments, outputs):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.assigned = {}
        for target, source in assignments:
            self.aliases.setdefault(source, []).append(target)
            self.assigned[target] = source
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if net.startswith("{"):
                    continue
                if pin in outputs.get(cell, ()) or (cell.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    # clock pad and inversion of a register or latch pin
    def clock(self, name, pin):
        net = self.net(name, pin)
        inverted = 0
        for _ in range(200):
            while net in self.assigned and net not in self.driver:
                net = self.assigned[net]
            if net not in self.driver:
                return None, inverted
            source, _ = self.driver[net]
            cell = self.cell(source)
            if cell == "sg13g2_IOPadIn":
                return source, inverted
            if cell.startswith("sg13g2_inv_"):
                inverted ^= 1
                net = self.net(source, "A")
            elif cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                net = self.net(source, "A")
            elif cell.endswith("lgcp_1"):
                net = self.net(source, "CLK")
            else:
                return None, inverted
        return None, inverted

    # next chain element, or else the output multiplexer, behind a net
    def scan_loads(self, net, test_mode_nets):
        found = []
        muxes = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            pending += [(alias, inverted) for alias in self.aliases.get(current, [])]
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if pin == "SCD" and cell.startswith("sg13g2_sdf"):
                    found.append((name, inverted))
                elif pin == "D" and cell.startswith(("sg13g2_dll", "sg13g2_dlh")):
                    found.append((name, inverted))
                elif pin == "A" and cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    pending.append((self.net(name, "X"), inverted))
                elif pin == "A" and cell.startswith("sg13g2_inv_"):
                    pending.append((self.net(name, "Y"), inverted ^ 1))
                elif pin == "A" and cell.startswith("sg13g2_and2") and self.net(name, "B") in test_mode_nets:
                    pending.append((self.net(name, "X"), inverted))
                elif pin == "A1" and cell.startswith("sg13g2_mux2") and self.net(name, "S") in test_mode_nets:
                    muxes.append((name, inverted))
        return found if found else muxes

    # nets that carry a net's value, through buffers and pairs of inverters
    def same_polarity(self, net):
        reached = {(net, 0)}
        pending = [(net, 0)]
        while pending:
            current, inverted = pending.pop()
            targets = [(alias, inverted) for alias in self.aliases.get(current, [])]
            for name, pin in self.loads.get(current, []):
                if pin == "A" and self.cell(name).startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    targets.append((self.net(name, "X"), inverted))
                elif pin == "A" and self.cell(name).startswith("sg13g2_inv_"):
                    targets.append((self.net(name, "Y"), inverted ^ 1))
            for target in targets:
                if target not in reached:
                    reached.add(target)
                    pending.append(target)
        return {name for name, inverted in reached if not inverted}

    def pad_behind(self, net):
        for current in self.same_polarity(net):
            for name, pin in self.loads.get(current, []):
                if pin == "c2p":
                    return name
        return None


def trace(netlist):
    test_mode_nets = netlist.same_polarity(netlist.net("u_pad_test_mode", "p2c"))
    chains = []
    for k, pad in enumerate(SCAN_INPUTS):
        elements = []
        problems = []
        visited = set()
        net = netlist.net(pad, "p2c")
        end_pad = None
        inverted = 0
        while True:
            found = netlist.scan_loads(net, test_mode_nets)
            if len(found) != 1:
                problems.append(f"{len(found)} scan loads after {elements[-1][0] if elements else pad}")
                break
            name, parity = found[0]
            inverted ^= parity
            cell = netlist.cell(name)
            if cell.startswith("sg13g2_mux2"):
                end_pad = netlist.pad_behind(netlist.net(name, "X"))
                break
            if name in visited:
                problems.append(f"loop at {name}")
                break
            visited.add(name)
            if cell.startswith("sg13g2_sdf"):
                clock_pad, edge = netlist.clock(name, "CLK")
                elements.append((name, "flop", clock_pad, edge))
            else:
                clock_pad, edge = netlist.clock(name, "GATE_N" if "GATE_N" in netlist.instances[name][1] else "GATE")
                gate_low_open = "GATE_N" in netlist.instances[name][1]
                elements.append((name, "latch" if gate_low_open else "latch_high", clock_pad, edge))
            if clock_pad not in CLOCK_PADS:
                problems.append(f"{name} clocked from {clock_pad}")
            net = netlist.net(name, "Q")
        if end_pad != SCAN_OUTPUTS[k] and not problems:
            problems.append(f"ends at {end_pad}, not {SCAN_OUTPUTS[k]}")
        if inverted:
            problems.append("odd number of inversions")
        chains.append({"elements": elements, "problems": problems})
    return chains


# Shift cycles from scan_in to out_data with the bench's timing. Data that
# changes on an edge is taken by the next capturing edge only (hold met), so
# a lockup latch that opens on the capture edge of the flop behind it adds a
# cycle.
def shift_length(elements):
    time_ns = INPUT_TIME
    for _, kind, _, inverted in elements:
        if kind == "flop":
            edge = (PERIOD // 2) * inverted
            time_ns = edge + PERIOD * ((time_ns - edge) // PERIOD + 1)
        else:
            # the scan clock is low from 20 to 40 in each period
            open_start = (PERIOD // 2) * (1 - inverted) if kind == "latch" else (PERIOD // 2) * inverted
            phase = (time_ns - open_start) % PERIOD
            if phase >= PERIOD // 2:
                time_ns += PERIOD - phase
    return (time_ns - SAMPLE_TIME) // PERIOD + 1


def break_netlist(text, netlist, chains, chain, path):
    first = chains[chain]["elements"][0][0]
    pin = "SCD" if netlist.cell(first).startswith("sg13g2_sdf") else "D"
    net = netlist.net(first, pin)
    start = re.search(rf"^\s*\w+\s+{re.escape(first)}\s*\(", text, re.M).start()
    end = text.index(");", start)
    statement = text[start:end]
    cut = re.sub(rf"\.{pin}\(\s*{re.escape(net)}\s*\)", f".{pin}(1'b0)", statement, count=1)
    if cut == statement:
        die(f"could not cut {pin} of {first}")
    path.write_text(text[:start] + cut + text[end:])
    log(f"broken copy: {first} {pin} tied low (chain {chain}) in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/scan_shift")
    parser.add_argument("--break", dest="break_chain", type=int, default=None,
                        help="simulate a copy with the scan input of this chain cut")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    args.work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        die(f"no netlist {args.netlist}")
    if not LIBERTY.is_file():
        die(f"no cell library {LIBERTY}")

    models = cell_models(args.work)
    outputs = output_pins(models)
    text, instances, assignments = read_netlist(args.netlist)
    netlist = Netlist(instances, assignments, outputs)
    chains = trace(netlist)
    netlist_file = args.netlist.resolve()

    if args.break_chain is not None:
        netlist_file = args.work / "broken.v"
        break_netlist(text, netlist, chains, args.break_chain, netlist_file)

    failed = False
    lengths = []
    for k, chain in enumerate(chains):
        elements = chain["elements"]
        flops = sum(1 for element in elements if element[1] == "flop")
        latches = len(elements) - flops
        length = shift_length(elements)
        lengths.append(length)
        domains = []
        for _, kind, clock_pad, inverted in elements:
            if kind == "flop":
                label = f"{clock_pad.removeprefix('u_pad_')} {'fall' if inverted else 'rise'}"
                if not domains or domains[-1][0] != label:
                    domains.append([label, 0])
                domains[-1][1] += 1
        groups = ", ".join(f"{label} {count}" for label, count in domains)
        log(f"chain {k} traced: {flops} flops, {latches} lockup latches, shift length {length} ({groups})")
        for problem in chain["problems"]:
            log(f"chain {k} trace FAIL: {problem}")
            failed = True
    flop_counts = [sum(1 for e in chain["elements"] if e[1] == "flop") for chain in chains]
    if min(flop_counts) < 0.9 * max(flop_counts):
        log(f"chain balance FAIL: {min(flop_counts)} to {max(flop_counts)} flops")
        failed = True

    # build
    build = args.work / "obj"
    sources = [ROOT / "tb/scan_shift_tb.sv", ROOT / "tb/clock_gate_cells.sv", models, pad_models(args.work)]
    sources += sorted(SRAM_DIR.glob("RM_IHPSG13_*_c2_bm_bist.v")) + [SRAM_DIR / name for name in SRAM_CORES]
    sources.append(netlist_file)

    # physical cells without a model (bond pads) get an empty one
    known = set()
    for source in sources[:-1]:
        known.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(errors="replace"), re.M))
    missing = {}
    for cell, pins in instances.values():
        if cell not in known:
            missing.setdefault(cell, set()).update(pins)
    stubs = args.work / "stubs.v"
    stubs.write_text("".join(f"module {cell} ({', '.join(sorted(pins))});\n"
                             + "".join(f"  input {pin};\n" for pin in sorted(pins)) + "endmodule\n"
                             for cell, pins in sorted(missing.items())))
    sources.insert(-1, stubs)
    for cell in sorted(missing):
        log(f"no model for {cell}, left empty")
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING",
               "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(source) for source in sources]
    step = time.time()
    with open(args.work / "build.log", "w") as build_log:
        result = subprocess.run(command, stdout=build_log, stderr=subprocess.STDOUT)
    log(f"build: {time.time() - step:.0f} s")
    if result.returncode != 0:
        die(f"build FAIL, see {args.work / 'build.log'}")

    # run
    cycles = max(lengths) + 200
    plusargs = [f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"]
    plusargs.append("+lengths=" + ",".join(str(length) for length in lengths))
    step = time.time()
    result = subprocess.run([str(build / "Vscan_shift_tb")] + plusargs, capture_output=True, text=True)
    (args.work / "run.log").write_text(result.stdout + result.stderr)
    reported = 0
    for line in result.stdout.splitlines():
        if line.startswith(("chain", "scan shift")):
            log(line)
            reported += line.startswith("chain")
    if reported != len(SCAN_INPUTS):
        die(f"simulation ended early, see {args.work / 'run.log'}")
    log(f"run: {time.time() - step:.0f} s, total {time.time() - started:.0f} s")
    if result.returncode != 0 or "all 8 chains passed" not in result.stdout:
        failed = True
    log("scan shift FAIL" if failed else "scan shift PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        die(f"scan shift could not run: {error!r}")
    sys.exit(status)
