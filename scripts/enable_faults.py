#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift
from scan_shift import LIBERTY, ROOT, SCAN_INPUTS, SRAM_CORES, SRAM_DIR, die, log

try:
    from pysat.solvers import Solver
except ImportError:
    Solver = None

GATE_CELL = "sg13g2_slgcp_1"
HARNESS = Path(__file__).resolve().parent / "enable_faults.cpp"
GATE_MODELS = ROOT / "tb/clock_gate_cells.sv"
CHAINS = len(SCAN_INPUTS)

# inputs in the capture cycle: the mode pins are held, the clocks are low
# until the capture edge, and the other inputs carry pattern values
HELD_INPUTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "clk_core": 0, "adc_clk": 0, "spi_sck": 0}
SHIFT_INPUTS = dict(HELD_INPUTS, scan_en=1)

# The tester gives the capture edge to one clock pad a pattern, and the
# other two stay low. Random patterns take the pads in turn, and a targeted
# pattern the pad of its gate.
CAPTURE_CLOCKS = ["u_pad_clk_core", "u_pad_adc_clk", "u_pad_spi_sck"]
PATTERN_INPUTS = {"adc_a": 7, "adc_b": 7, "adc_c": 7, "adc_d": 7, "adc_ref": 7,
                  "spi_cs_n": 1, "spi_mosi": 1, "ramp_start": 1}

FAULTABLE_GATE = """
module sg13g2_slgcp_1 #(parameter int INDEX = -1) (
  input  wire        CLK,
  input  wire        GATE,
  input  wire        SCE,
  input  wire [15:0] FAULT_INDEX,
  input  wire        FAULT_VALUE,
  output wire        GCLK
);

  reg  enable;
  wire gate = FAULT_INDEX == INDEX ? FAULT_VALUE : GATE;

  always @(CLK or gate or SCE) begin
    if (!CLK) begin
      enable = gate | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
"""


# liberty functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!()*&|+^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return node


def groups(text, kind):
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{{", text):
        depth = 1
        for brace in re.finditer(r"[{}]", text[match.end():]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield match.group(1), text[match.end():match.end() + brace.start()]
                break


def attributes(body):
    flat = body
    while True:
        reduced = re.sub(r"\{[^{}]*\}", "", flat)
        if reduced == flat:
            break
        flat = reduced
    return {name: value.strip().strip('"') for name, value in re.findall(r"(\w+)\s*:\s*([^;]+);", flat)}


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    library = {}
    for cell, body in groups(text, "cell"):
        entry = {"functions": {}, "state": set(), "ff": None}
        for pin, pin_body in groups(body, "pin"):
            values = attributes(pin_body)
            if values.get("direction") == "output" and "function" in values:
                entry["functions"][pin] = parse_function(values["function"])
        for kind in ("ff", "latch"):
            for names, state_body in groups(body, kind):
                state = [name.strip().strip('"') for name in names.split(",")]
                entry["state"].update(state)
                if kind == "ff":
                    values = attributes(state_body)
                    entry["ff"] = {name: parse_function(values[name])
                                   for name in ("next_state", "clear", "preset") if name in values}
                    entry["ff"]["names"] = state
        library[cell] = entry
    return library


def support(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    children = node[1] if node[0] in ("and", "or") else node[1:]
    return set().union(*(support(child) for child in children))


# Capture cone of one gate in clauses. Every net has two literals, known one
# and known zero. In the exact form a state leaf is a free variable and the
# pair is complementary. In the robust form the outputs of SRAMs, latches
# and undriven nets are unknown (both literals false), so that a solution
# holds whatever the state that scan does not load.
class Cone:
    def __init__(self, netlist, library, position, robust, held=HELD_INPUTS):
        self.netlist = netlist
        self.library = library
        self.position = position
        self.robust = robust
        self.held = held
        self.count = 1
        self.true = 1
        self.clauses = [[1]]
        self.values = {}
        self.flops = {}
        self.inputs = {}
        self.unloaded = set()

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, literals):
        if -self.true in literals:
            return -self.true
        literals = sorted(set(literal for literal in literals if literal != self.true))
        if not literals:
            return self.true
        if len(literals) == 1:
            return literals[0]
        out = self.new()
        for literal in literals:
            self.clauses.append([-out, literal])
        self.clauses.append([out] + [-literal for literal in literals])
        return out

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def constant(self, bit):
        return (self.true, -self.true) if bit else (-self.true, self.true)

    def free(self):
        variable = self.new()
        return variable, -variable

    def evaluate(self, node, pins):
        kind = node[0]
        if kind == "var":
            return pins[node[1]]
        if kind == "const":
            return self.constant(node[1])
        if kind == "not":
            one, zero = self.evaluate(node[1], pins)
            return zero, one
        if kind in ("and", "or"):
            values = [self.evaluate(child, pins) for child in node[1]]
            ones = [value[0] for value in values]
            zeros = [value[1] for value in values]
            if kind == "and":
                return self.conjunction(ones), self.disjunction(zeros)
            return self.disjunction(ones), self.conjunction(zeros)
        (a_one, a_zero), (b_one, b_zero) = self.evaluate(node[1], pins), self.evaluate(node[2], pins)
        return (self.disjunction([self.conjunction([a_one, b_zero]), self.conjunction([a_zero, b_one])]),
                self.disjunction([self.conjunction([a_one, b_one]), self.conjunction([a_zero, b_zero])]))

    def unknown(self, reason):
        self.unloaded.add(reason)
        return (-self.true, -self.true) if self.robust else self.free()

    def leaf(self, net):
        if net in ("1'b0", "1'b1"):
            return self.constant(int(net[-1]))
        if net not in self.netlist.driver:
            return self.unknown(f"undriven net {net}")
        name, pin = self.netlist.driver[net]
        cell = self.netlist.cell(name)
        if cell == "sg13g2_IOPadIn":
            port = self.netlist.net(name, "pad")
            base = port.split("[")[0]
            if base in self.held:
                return self.constant(self.held[base])
            if base in PATTERN_INPUTS:
                if port not in self.inputs:
                    self.inputs[port] = self.new()
                return self.inputs[port], -self.inputs[port]
            return self.unknown(f"pad {name}")
        entry = self.library.get(cell)
        if entry and entry["ff"] and pin in entry["functions"]:
            if name not in self.position:
                return self.unknown(f"flop off the chains {name}")
            if name not in self.flops:
                self.flops[name] = self.new()
            function = entry["functions"][pin]
            inverted = function[0] == "not"
            state = function[1] if inverted else function
            if state[0] != "var" or state[1] not in entry["ff"]["names"]:
                return self.unknown(f"{cell} output {pin}")
            inverted ^= state[1] == entry["ff"]["names"][-1] and len(entry["ff"]["names"]) > 1
            variable = self.flops[name]
            return (-variable, variable) if inverted else (variable, -variable)
        if entry and pin in entry["functions"] and not support(entry["functions"][pin]) & entry["state"]:
            return None
        return self.unknown(f"{cell} output")

    def value(self, net):
        pending = [net]
        expanded = set()
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.values[current] = value
                pending.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.instances[name]
            function = self.library[cell]["functions"][pin]
            inputs = {input_pin: connections.get(input_pin) for input_pin in support(function)}
            missing = [n for n in inputs.values() if n is not None and n not in self.values]
            if missing:
                if current in expanded:
                    raise RuntimeError(f"combinational loop through {current}")
                expanded.add(current)
                pending += missing
                continue
            pins = {input_pin: self.values[n] if n is not None else self.unknown(f"open pin {name}/{input_pin}")
                    for input_pin, n in inputs.items()}
            self.values[current] = self.evaluate(function, pins)
            pending.pop()
        return self.values[net]

    # a flop behind the gate takes a value other than the one it holds
    def changes(self, flop):
        cell, connections = self.netlist.instances[flop]
        ff = self.library[cell]["ff"]
        used = set()
        for name in ("next_state", "clear", "preset"):
            if name in ff:
                used |= support(ff[name])
        pins = {pin: self.value(connections[pin]) if pin in connections else self.unknown(f"open pin {flop}/{pin}")
                for pin in used}
        next_one, next_zero = self.evaluate(ff["next_state"], pins)
        quiet = [self.evaluate(ff[name], pins)[1] for name in ("clear", "preset") if name in ff]
        held_one, held_zero = self.value(connections["Q"])
        differs = self.disjunction([self.conjunction([next_one, held_zero]), self.conjunction([next_zero, held_one])])
        return self.conjunction(quiet + [differs])


# Reasons come from the solver on the exact cone. A gate that SCE holds open
# in capture is a fault of the test structure, so it stays undetected.
def analyse(netlist, library, position, gate, flops, values):
    exact = Cone(netlist, library, position, robust=False)
    robust = Cone(netlist, library, position, robust=True)
    enable_only = Cone(netlist, library, position, robust=False)
    enable_only.value(netlist.net(gate, "GATE"))
    for cone in (exact, robust):
        cone.gate = cone.value(netlist.net(gate, "GATE"))
        cone.test = cone.value(netlist.net(gate, "SCE"))
        cone.seen = cone.disjunction([cone.changes(flop) for flop in flops])

    outcome = {}
    for value in values:
        opposite = 1 - value
        with Solver(name="cadical153", bootstrap_with=exact.clauses) as solver:
            enable = exact.gate[0] if opposite else exact.gate[1]
            test_low = exact.test[1]
            if not solver.solve(assumptions=[enable]):
                outcome[value] = ("undetectable", f"GATE is {value} in every capture state (UNSAT)")
                continue
            if not enable_only.flops and not enable_only.inputs:
                outcome[value] = ("undetectable", "the cone of GATE reaches only state that scan does not load ("
                                  + ", ".join(sorted(enable_only.unloaded)[:3]) + ")")
                continue
            if not solver.solve(assumptions=[test_low]):
                outcome[value] = ("undetected", "SCE is 1 in every capture state, so the gate is always open (UNSAT)")
                continue
            if not solver.solve(assumptions=[enable, test_low]):
                outcome[value] = ("undetected", f"SCE is 1 whenever GATE is {opposite} (UNSAT)")
                continue
            if not flops:
                outcome[value] = ("undetectable", "no scan flop behind the gate")
                continue
            if not solver.solve(assumptions=[enable, test_low, exact.seen]):
                outcome[value] = ("undetectable", "every flop behind the gate holds its value whenever GATE is "
                                  f"{opposite} (UNSAT)")
                continue

        # up to three robust solutions, then two exact ones
        candidates = []
        for cone, tries in ((robust, 3), (exact, 2)):
            enable = cone.gate[0] if opposite else cone.gate[1]
            leaves = list(cone.flops.values()) + list(cone.inputs.values())
            with Solver(name="cadical153", bootstrap_with=cone.clauses) as solver:
                for _ in range(tries):
                    if not solver.solve(assumptions=[enable, cone.test[1], cone.seen]):
                        break
                    model = set(literal for literal in solver.get_model() if literal > 0)
                    candidates.append(({name: int(v in model) for name, v in cone.flops.items()},
                                       {port: int(v in model) for port, v in cone.inputs.items()}))
                    if not leaves:
                        break
                    solver.add_clause([-v if v in model else v for v in leaves])
            if cone is robust and not candidates:
                fallback = ("detection needs values of state that scan does not load ("
                            + ", ".join(sorted(exact.unloaded)[:3]) + ")")
            elif cone is robust:
                fallback = "no pattern from the cone was confirmed by simulation"
        outcome[value] = ("candidates", candidates, fallback)
    return outcome


def unit_of(gate):
    parts = re.split(r"\.(?![^\[]*\])", gate.lstrip("\\"))
    return parts[1] if parts[0] == "u_core" and len(parts) > 2 else parts[0]


# flops on the gated clock, through buffers and inverters
def behind(netlist, gate):
    flops = []
    others = []
    pending = [(netlist.net(gate, "GCLK"), 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += [(alias, inverted) for alias in netlist.aliases.get(net, [])]
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if pin == "A" and cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                pending.append((netlist.net(name, "X"), inverted))
            elif pin == "A" and cell.startswith("sg13g2_inv_"):
                pending.append((netlist.net(name, "Y"), inverted ^ 1))
            elif pin == "CLK" and cell.startswith("sg13g2_sdf"):
                flops.append((name, inverted))
            else:
                others.append((name, cell, pin))
    return flops, others


def run(command, log_path=None, check=True):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    if log_path:
        log_path.write_text(result.stdout + result.stderr)
    if check and result.returncode != 0:
        die(f"{command[0]} {command[1] if len(command) > 1 else ''} failed ({result.returncode}): "
            f"{(result.stderr or result.stdout).strip()[-400:]}")
    return result


def stubs(work, instances, sources):
    known = set()
    for source in sources:
        known.update(re.findall(r"^\s*module\s+(\w+)", source.read_text(errors="replace"), re.M))
    missing = {}
    for cell, pins in instances.values():
        if cell not in known:
            missing.setdefault(cell, set()).update(pins)
    path = work / "stubs.v"
    path.write_text("".join(f"module {cell} ({', '.join(sorted(pins))});\n"
                            + "".join(f"  input {pin};\n" for pin in sorted(pins)) + "endmodule\n"
                            for cell, pins in sorted(missing.items())))
    return path, sorted(missing)


def build(folder, netlist_file, gate_models, common, threads, probe_bits=None):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", threads, "--build-jobs", threads,
               "--top-module", "abeokuta_bpm", "--Mdir", folder / "obj", "-o", "harness", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--no-timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-PINMISSING",
               "--x-assign", "0", "--x-initial", "0",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    if probe_bits:
        command += ["--savable", "-CFLAGS", f"-DFAULT_MODEL -DPROBE_BITS={probe_bits}"]
    command += common + [gate_models, netlist_file, HARNESS]
    result = run(command, folder / "build.log", check=False)
    harness = folder / "obj/harness"
    if result.returncode != 0 or not harness.is_file():
        die(f"build FAIL, see {folder / 'build.log'}")
    return harness


def write_patterns(path, cycles, patterns):
    lines = [f"cycles {cycles}"]
    for pattern in patterns:
        lines.append("pattern")
        lines += ["".join(str(bit) for bit in chain) for chain in pattern["scan"]]
        lines.append("inputs " + " ".join(str(pattern["inputs"][name]) for name in PATTERN_INPUTS))
        lines.append(f"clock {CAPTURE_CLOCKS.index(pattern['clock'])}")
    path.write_text("\n".join(lines) + "\n")


def random_pattern(generator, cycles, clock):
    return {"scan": [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)],
            "inputs": {name: generator.getrandbits(width) for name, width in PATTERN_INPUTS.items()},
            "clock": clock}


FAULT_LINE = re.compile(r"^fault (\d+) (\d) (?:(undetected)|detected (\d+) (\d+) (\d+) (\d+)|(unseen) .*)$")


def fault_runs(harness, patterns_file, faults, jobs, states=None, responses=None):
    chunks = [faults[k::jobs] for k in range(jobs)]
    chunks = [chunk for chunk in chunks if chunk]

    def one(k):
        listing = ",".join(f"{index}:{value}" for index, value in chunks[k])
        extra = [states, responses] if k == 0 and states else []
        result = run([harness, "faults", patterns_file, listing] + extra)
        found = {}
        for line in result.stdout.splitlines():
            match = FAULT_LINE.match(line)
            if not match:
                die(f"unparsed harness line: {line}")
            if match.group(8):
                die(f"the flops differ after the capture but the shift-out does not: {line}")
            key = (int(match.group(1)), int(match.group(2)))
            found[key] = None if match.group(3) else tuple(int(match.group(n)) for n in (4, 5, 6, 7))
        if set(found) != set(chunks[k]):
            die(f"harness reported {len(found)} of {len(chunks[k])} faults")
        return found

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for found in pool.map(one, range(len(chunks))):
            results.update(found)
    return results


def bits_of(mask):
    return ",".join(str(k) for k in range(CHAINS) if mask >> k & 1)


# copy with an index and the fault ports on each gate, and every chain
# flop's output on a probe register that the harness strobes
def fault_model(text, netlist, probed):
    counter = itertools.count()
    copy = re.sub(rf"^(\s*){GATE_CELL}(\s+)(\\\S+\s|\w+)\s*\(",
                  lambda m: (f"{m.group(1)}{GATE_CELL} #(.INDEX({next(counter)})){m.group(2)}{m.group(3)} "
                             "(.FAULT_INDEX(fault_index),\n    .FAULT_VALUE(fault_value),\n    "),
                  text, flags=re.M)
    header = re.search(r"module\s+abeokuta_bpm\s*\(", copy)
    close = copy.index(");", header.end())
    copy = (copy[:close] + ",\n    fault_index,\n    fault_value,\n    probe_strobe,\n    probe);\n"
            + " input [15:0] fault_index;\n input fault_value;\n input probe_strobe;\n"
            + f" output reg [{len(probed) - 1}:0] probe;\n" + copy[close + 2:])
    end = copy.rindex("endmodule")
    return (copy[:end] + " always @(posedge probe_strobe) begin\n"
            + "".join(f"  probe[{bit}] <= {netlist.net(name, 'Q')} ;\n" for bit, name in enumerate(probed))
            + " end\n" + copy[end:])


def tie_gate(text, netlist, gate, value):
    start = re.search(rf"^\s*{GATE_CELL}\s+{re.escape(gate)}\s*\(", text, re.M).start()
    end = text.index(");", start)
    statement = text[start:end]
    net = netlist.net(gate, "GATE")
    tied = re.sub(rf"\.GATE\(\s*{re.escape(net)}\s*\)", f".GATE(1'b{value})", statement, count=1)
    if tied == statement:
        die(f"could not tie GATE of {gate}")
    return text[:start] + tied + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build/enable_faults")
    parser.add_argument("--gates", type=int, default=None, help="clock gates the netlist must hold")
    parser.add_argument("--patterns", type=int, default=64, help="random patterns")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=4, help="processes, at most 4")
    parser.add_argument("--planted", type=int, default=3, help="faults planted in copies of the netlist")
    args = parser.parse_args()

    started = time.time()
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    if not args.netlist.is_file():
        die(f"no netlist {args.netlist}")
    if not LIBERTY.is_file():
        die(f"no cell library {LIBERTY}")
    if Solver is None:
        die("python-sat is not installed for this python")
    if args.planted < 3 or args.patterns < 1:
        die("at least one random pattern and three planted faults")
    jobs = max(1, min(args.jobs, 4))

    # netlist, gates and the flops behind them
    models = scan_shift.cell_models(work)
    library = read_liberty(LIBERTY)
    text, instances, assignments = scan_shift.read_netlist(args.netlist)
    netlist = scan_shift.Netlist(instances, assignments, scan_shift.output_pins(models))
    gates = [name for name, (cell, _) in instances.items() if cell == GATE_CELL]
    written = len(re.findall(rf"^\s*{GATE_CELL}\s", text, re.M))
    if not gates:
        die(f"no {GATE_CELL} in {args.netlist}")
    if written != len(gates):
        die(f"{written} {GATE_CELL} statements in the netlist, {len(gates)} read")
    if args.gates is not None and len(gates) != args.gates:
        die(f"{len(gates)} clock gates in the netlist, {args.gates} expected")
    faults = [(index, value) for index in range(len(gates)) for value in (0, 1)]
    log(f"{len(gates)} clock gates ({GATE_CELL}), {len(faults)} enable faults")

    flops_behind = {}
    for gate in gates:
        flops, others = behind(netlist, gate)
        if any(inverted for _, inverted in flops):
            die(f"{gate} clocks a flop on its falling edge, which the capture model does not cover")
        if any(cell == GATE_CELL for _, cell, _ in others):
            die(f"{gate} clocks another clock gate, which the capture model does not cover")
        flops_behind[gate] = [name for name, _ in flops]
    log(f"{sum(len(flops) for flops in flops_behind.values())} flops behind the gates, "
        f"{sum(1 for flops in flops_behind.values() if not flops)} gates with none")

    # clock pad of each gate, which is its targeted patterns' capture clock
    gate_clock = {}
    for index, gate in enumerate(gates):
        pad, inverted = netlist.clock(gate, "CLK")
        if pad not in CAPTURE_CLOCKS or inverted:
            die(f"{gate} is clocked from {pad}{' inverted' if inverted else ''}, not a rising scan clock pad")
        gate_clock[index] = pad
    log("gates by capture clock: " + ", ".join(
        f"{pad.removeprefix('u_pad_')} {sum(1 for clock in gate_clock.values() if clock == pad)}"
        for pad in CAPTURE_CLOCKS))

    chains = scan_shift.trace(netlist)
    for k, chain in enumerate(chains):
        for problem in chain["problems"]:
            die(f"chain {k}: {problem}")
    chain_of = {name: k for k, chain in enumerate(chains) for name, kind, _, _ in chain["elements"] if kind == "flop"}
    probed = [name for name in chain_of if netlist.net(name, "Q")]
    if len(probed) != len(chain_of):
        die("a chain flop without an output net")

    # one model for the count
    main_dir = work / "main"
    main_dir.mkdir(parents=True, exist_ok=True)
    (main_dir / "netlist.v").write_text(fault_model(text, netlist, probed))
    lgcp = re.search(r"^module sg13g2_lgcp_1.*?^endmodule\n", GATE_MODELS.read_text(), re.S | re.M).group(0)
    (main_dir / "gates.sv").write_text("`timescale 1ns/1ps\n" + lgcp + FAULTABLE_GATE)
    common = [models, scan_shift.pad_models(work)]
    common += sorted(SRAM_DIR.glob("RM_IHPSG13_*_c2_bm_bist.v")) + [SRAM_DIR / name for name in SRAM_CORES]
    stub_file, missing = stubs(work, instances, common + [GATE_MODELS])
    common.append(stub_file)
    for cell in missing:
        log(f"no model for {cell}, left empty")
    step = time.time()
    harness = build(main_dir, main_dir / "netlist.v", main_dir / "gates.sv", common, jobs, len(probed))
    log(f"build: {time.time() - step:.0f} s")

    # shift map, checked against the traced chains
    longest = max(len(chain["elements"]) for chain in chains)
    run([harness, "map", work / "map.txt", longest + 64])
    position = {}
    for line in (work / "map.txt").read_text().splitlines():
        bit, chain, delay, background = (int(field) for field in line.split())
        name = probed[bit]
        if delay < 0 or chain != chain_of[name]:
            die(f"{name} not found on chain {chain_of[name]} by the shift map")
        position[name] = (chain, delay, background)
    if len(position) != len(probed):
        die("shift map cut short")
    cycles = max(delay for _, delay, _ in position.values()) + 1
    log(f"shift map: {len(position)} flops on {CHAINS} chains, {cycles} shift cycles a pattern")

    # The faults are simulated from the capture on, on the fault-free shifted
    # state, which holds only where SCE keeps every gate open during shift.
    for gate in gates:
        shift_cone = Cone(netlist, library, position, robust=True, held=SHIFT_INPUTS)
        if shift_cone.value(netlist.net(gate, "SCE")) != shift_cone.constant(1):
            die(f"SCE of {gate} is not 1 in shift, so its faults would change the shift")

    # random patterns
    generator = random.Random(args.seed)
    patterns = [random_pattern(generator, cycles, CAPTURE_CLOCKS[p % len(CAPTURE_CLOCKS)])
                for p in range(args.patterns)]
    patterns_file = work / "random.pat"
    write_patterns(patterns_file, cycles, patterns)
    step = time.time()
    results = fault_runs(harness, patterns_file, faults, jobs, work / "random.state", work / "random.good")
    states = (work / "random.state").read_bytes()
    if len(states) != len(patterns) * len(probed):
        die("fault-free run wrote a short state file")
    for p, pattern in enumerate(patterns):
        for bit, name in enumerate(probed):
            chain, delay, background = position[name]
            if states[p * len(probed) + bit] != pattern["scan"][chain][cycles - 1 - delay] ^ background:
                die(f"pattern R{p}: {name} does not hold the bit the shift map gives")
    detected = {}
    for fault, found in results.items():
        if found is not None:
            detected[fault] = {"pattern": f"R{found[0]}", "cycle": found[1], "chains": found[2], "flops": found[3],
                               "sequence": patterns[:found[0] + 1], "good": work / "random.good"}
    log(f"random patterns: {len(detected)} of {len(faults)} faults detected, {time.time() - step:.0f} s")

    # cone analysis of the faults left
    step = time.time()
    undetectable = {}
    undetected = {}
    targeted = {}
    left = {}
    for index, value in sorted(set(faults) - set(detected)):
        left.setdefault(index, []).append(value)
    for index, values in sorted(left.items()):
        outcome = analyse(netlist, library, position, gates[index], flops_behind[gates[index]], values)
        for value, (kind, *rest) in outcome.items():
            if kind == "undetectable":
                undetectable[(index, value)] = rest[0]
            elif kind == "undetected":
                undetected[(index, value)] = rest[0]
            else:
                targeted[(index, value)] = rest
    log(f"cone analysis: {len(undetectable)} undetectable, {len(undetected)} held open by SCE, "
        f"{len(targeted)} with patterns to simulate, {time.time() - step:.1f} s")

    # targeted patterns, filled with random bits where the cone leaves them free
    step = time.time()
    probe_bit = {name: bit for bit, name in enumerate(probed)}
    folder = work / "targeted"
    folder.mkdir(exist_ok=True)

    def simulate(job):
        fault, attempt = job
        flop_values, input_values = targeted[fault][0][attempt]
        pattern = random_pattern(random.Random(f"{args.seed} {fault} {attempt}"), cycles, gate_clock[fault[0]])
        for name, bit in flop_values.items():
            chain, delay, background = position[name]
            pattern["scan"][chain][cycles - 1 - delay] = bit ^ background
        for port, bit in input_values.items():
            base, _, rest = port.partition("[")
            k = int(rest.rstrip("]")) if rest else 0
            pattern["inputs"][base] = pattern["inputs"][base] & ~(1 << k) | bit << k
        stem = folder / f"g{fault[0]}_s{fault[1]}_{attempt}"
        write_patterns(stem.with_suffix(".pat"), cycles, [pattern])
        found = fault_runs(harness, stem.with_suffix(".pat"), [fault], 1, stem.with_suffix(".state"),
                           stem.with_suffix(".good"))
        state = stem.with_suffix(".state").read_bytes()
        if any(state[probe_bit[name]] != bit for name, bit in flop_values.items()):
            die(f"targeted pattern {stem.name} does not load the flops it sets")
        return fault, attempt, pattern, found[fault], stem.with_suffix(".good")

    pending = [(fault, 0) for fault in sorted(targeted) if targeted[fault][0]]
    for fault in sorted(targeted):
        if not targeted[fault][0]:
            undetected[fault] = targeted[fault][1]
    tried = 0
    number = 0
    while pending:
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            outcomes = list(pool.map(simulate, pending))
        tried += len(outcomes)
        pending = []
        for fault, attempt, pattern, found, good in outcomes:
            if found is not None:
                detected[fault] = {"pattern": f"T{number}", "cycle": found[1], "chains": found[2], "flops": found[3],
                                   "sequence": [pattern], "good": good}
                number += 1
            elif attempt + 1 < len(targeted[fault][0]):
                pending.append((fault, attempt + 1))
            else:
                undetected[fault] = targeted[fault][1]
    log(f"targeted patterns: {tried} simulated, {number} faults detected, {time.time() - step:.0f} s")

    # Planted faults: copies of the netlist with one GATE pin tied, and one
    # copy without, each in a model of its own with the plain gate cell. A
    # detected fault replays its detecting pattern from reset, and any other
    # all the random patterns.
    step = time.time()
    chosen = []
    units = set()
    for value, first in [(0, "T"), (1, "R"), (None, "T")] + [(None, "R")] * (args.planted - 3):
        for fault in sorted(detected, key=lambda f: (detected[f]["pattern"][0] != first, f)):
            if fault not in chosen and value in (None, fault[1]) and unit_of(gates[fault[0]]) not in units:
                chosen.append(fault)
                units.add(unit_of(gates[fault[0]]))
                break
    for fault in faults:
        if len(chosen) < args.planted and fault[1] == len(chosen) % 2 and unit_of(gates[fault[0]]) not in units:
            chosen.append(fault)
            units.add(unit_of(gates[fault[0]]))

    plant_dir = work / "planted"
    plant_dir.mkdir(exist_ok=True)
    copies = [("clean", text)] + [(f"g{index}_s{value}", tie_gate(text, netlist, gates[index], value))
                                  for index, value in chosen]
    for label, copy in copies:
        (plant_dir / f"{label}.v").write_text(copy)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        harnesses = list(pool.map(lambda entry: build(plant_dir / entry[0], plant_dir / f"{entry[0]}.v",
                                                      GATE_MODELS, common, 1), copies))

    def replay(job):
        harness_file, stem, sequence = job
        write_patterns(stem.with_suffix(".pat"), cycles, sequence)
        run([harness_file, "run", stem.with_suffix(".pat"), stem.with_suffix(".out")])
        return stem.with_suffix(".out").read_bytes()

    replays = [(harnesses[0], plant_dir / "random_clean", patterns)]
    for (label, _), fault, harness_file in zip(copies[1:], chosen, harnesses[1:]):
        sequence = detected[fault]["sequence"] if fault in detected else patterns
        replays += [(harness_file, plant_dir / f"{label}_planted", sequence),
                    (harnesses[0], plant_dir / f"{label}_clean", sequence)]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        outputs = list(pool.map(replay, replays))
    if outputs[0] != (work / "random.good").read_bytes():
        die("the netlist copy without faults shifts out other bits than the count's fault-free run")
    for label, _ in copies:
        shutil.rmtree(plant_dir / label / "obj")

    planted = []
    for k, fault in enumerate(chosen):
        faulty, clean = outputs[2 * k + 1], outputs[2 * k + 2]
        first = next((n for n in range(len(clean)) if faulty[n] != clean[n]), None)
        mask = faulty[first] ^ clean[first] if first is not None else 0
        if fault in detected:
            found = detected[fault]
            earlier = (len(found["sequence"]) - 1) * cycles
            agrees = (first == earlier + found["cycle"] and mask == found["chains"]
                      and found["good"].read_bytes()[:earlier] == clean[:earlier])
            replayed = f"pattern {found['pattern']}"
        else:
            agrees = first is None
            replayed = f"patterns R0 to R{len(patterns) - 1}"
        planted.append((fault, replayed, first, mask, agrees))
    agree = all(entry[-1] for entry in planted)
    log(f"planted faults: {len(chosen)} copies, {'as counted' if agree else 'NOT as counted'}, "
        f"{time.time() - step:.0f} s")

    # report
    lines = [f"netlist {args.netlist}",
             f"clock gates {len(gates)} ({GATE_CELL}), faults {len(faults)} (GATE stuck at 0 and at 1)",
             f"shift {cycles} cycles a pattern through {CHAINS} chains of {len(position)} flops in all",
             f"random patterns R0 to R{len(patterns) - 1} from seed {args.seed}, "
             + (f"targeted patterns T0 to T{number - 1}" if number else "no targeted pattern"),
             "capture: scan_en 0, test_mode 1 and rst_n 1, one pulse on one clock pad (random patterns on "
             "clk_core, adc_clk and spi_sck in turn, a targeted pattern on its gate's), with pattern "
             "values on adc_a, adc_b, adc_c, adc_d, adc_ref, spi_cs_n, spi_mosi and ramp_start",
             "", f"{'gate':72} {'unit':12} stuck  result"]
    for index, value in faults:
        fault = (index, value)
        if fault in detected:
            found = detected[fault]
            result = (f"detected by {found['pattern']} (shift-out cycle {found['cycle']}, "
                      f"chain {bits_of(found['chains'])}, {found['flops']} flops changed)")
        elif fault in undetectable:
            result = f"undetectable: {undetectable[fault]}"
        else:
            result = f"undetected: {undetected.get(fault, 'no pattern')}"
        lines.append(f"{gates[index].lstrip(chr(92)):72} {unit_of(gates[index]):12} {value:5}  {result}")
    lines += ["", "planted faults (GATE tied in a copy of the netlist, against a copy without):"]
    for fault, replayed, first, mask, agrees in planted:
        seen = f"shift-out differs first at byte {first}, chain {bits_of(mask)}" if first is not None \
            else "shift-out the same"
        lines.append(f"  {gates[fault[0]].lstrip(chr(92))} GATE tied {fault[1]}: {replayed}, {seen}, "
                     f"{'as counted' if agrees else 'NOT as counted'}")
    missed = [fault for fault in faults if fault not in detected and fault not in undetectable]
    passed = not missed
    totals = (f"{len(faults)} faults: {len(detected)} detected, {len(undetectable)} undetectable, "
              f"{len(missed)} undetected")
    lines += ["", f"totals: {totals}", f"enable faults {'PASS' if passed else 'FAIL'}"]
    report = work / "enable_faults.rpt"
    report.write_text("\n".join(lines) + "\n")

    reasons = {}
    for fault in faults:
        reason = undetectable.get(fault) or (undetected.get(fault, "no pattern") if fault in missed else None)
        if reason:
            reasons[reason] = reasons.get(reason, 0) + 1
    for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
        log(f"  {count:4} {reason}")
    log(f"report {report}, total {time.time() - started:.0f} s")
    if not agree:
        die("planted faults disagree with the count")
    log(f"enable faults {'PASS' if passed else 'FAIL'}: {totals}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except SystemExit:
        raise
    except Exception as error:
        die(f"enable faults could not run: {error!r}")
    sys.exit(status)
