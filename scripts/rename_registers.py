"""Rename registers of a word-level reference netlist by a table.

A table line holds an old register name and its new one. A bit range after
the old name splits that register, and the old name then stays as the
concatenation of the parts.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("table")
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

renames = {}
for number, line in enumerate(open(options.table), 1):
    fields = line.split("#")[0].split()
    if not fields:
        continue
    if len(fields) != 2:
        sys.exit(f"{options.table}:{number}: an old and a new name are wanted")
    old, new = fields
    bits = re.match(r"(.*)\[(\d+):(\d+)\]$", old)
    if bits:
        renames.setdefault(bits.group(1), []).append((int(bits.group(2)), int(bits.group(3)), new))
    else:
        renames.setdefault(old, []).append((None, None, new))

cell = re.compile(r"^(\s*)(\\\$\w+)\s+#\((.*?)\)\s*(\S+)\s*\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", re.S)
sized = re.compile(r"\.(\w+)\((\d+)'([bhd])([0-9a-fA-F_]+)\)")


def escaped(name):
    return "\\" + name + " "


def token(name):
    return re.compile(re.escape("\\" + name) + r"(?=\s)")


def registers(text):
    found = {}
    for match in cell.finditer(text):
        pins = dict(connection.findall(match.group(5)))
        if "Q" in pins:
            found.setdefault(pins["Q"].strip(), []).append(match)
    return found


def bits_of(width, base, digits):
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    return bits.rjust(width, "0")[-width:]


def split(match, old, parts):
    indent, kind, parameters, name, body = match.groups()
    width = int(re.search(r"\.WIDTH\(32'd(\d+)\)", parameters).group(1))
    parts = sorted(parts, key=lambda part: part[1])
    expected = 0
    for high, low, _ in parts:
        if low != expected or high < low:
            sys.exit(f"the ranges of {old} do not cover its {width} bits once")
        expected = high + 1
    if expected != width:
        sys.exit(f"the ranges of {old} do not cover its {width} bits once")

    # one data word feeds every part
    pins = dict(connection.findall(body))
    data = escaped(old + "$d")
    lines = [f"{indent}wire [{width - 1}:0] {data};\n",
             f"{indent}assign {data} = {pins['D'].strip()};\n"]

    for index, (high, low, new) in enumerate(parts):
        part_width = high - low + 1

        def narrow(value):
            key, size, base, digits = value.groups()
            if key == "WIDTH":
                return f".WIDTH(32'd{part_width})"
            if int(size) != width:
                return value.group(0)
            bits = bits_of(width, base, digits)[width - 1 - high:width - low]
            return f".{key}({part_width}'b{bits})"

        part_pins = dict(pins, D=f"{data}[{high}:{low}]", Q=escaped(new))
        connections = ",\n".join(f"{indent}  .{pin}({net})" for pin, net in part_pins.items())
        lines.append(f"{indent}wire [{part_width - 1}:0] {escaped(new)};\n")
        lines.append(f"{indent}{kind}  #({sized.sub(narrow, parameters)}) {name}{index} (\n"
                     f"{connections}\n{indent});\n")

    joined = ", ".join(escaped(new) for _, _, new in reversed(parts))
    lines.append(f"{indent}assign {escaped(old)} = {{ {joined}}};\n")
    return "".join(lines)


text = open(options.netlist).read()

# every name is checked before the text changes
found = registers(text)
for old, parts in renames.items():
    if len(found.get(escaped(old).strip(), [])) != 1:
        sys.exit(f"{old} is not the output of exactly one register")
    if parts[0][0] is None and len(parts) != 1:
        sys.exit(f"{old} has several new names but no ranges")
    for _, _, new in parts:
        if token(new).search(text):
            sys.exit(f"{new} is already a name in {options.netlist}")

# splits
for old, parts in renames.items():
    if parts[0][0] is not None:
        match = registers(text)[escaped(old).strip()][0]
        text = text[:match.start()] + split(match, old, parts) + text[match.end():]

# whole renames
for old, parts in renames.items():
    if parts[0][0] is None:
        text = token(old).sub(lambda _: "\\" + parts[0][2], text)

open(options.output, "w").write(text)
count = sum(len(parts) for parts in renames.values())
print(f"registers renamed {count}, from {len(renames)} of the reference", file=sys.stderr)
