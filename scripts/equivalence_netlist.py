"""Prepare a structural netlist for the equivalence check.

Bond pads carry no logic and are removed. Signal pads have an inout pad pin,
which the checker can only take as a black box, and a held input port would
then not reach the core; each signal pad becomes a buffer between its pad pin
and its core pin, in both designs alike.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("netlist")
parser.add_argument("output")
options = parser.parse_args()

instance = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
counts = {"bond pads removed": 0, "input pads": 0, "output pads": 0}


def net(text):
    # an escaped name ends at white space, which must stay before the bracket
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def rewrite(match):
    indent, cell, name, body = match.groups()
    pins = dict(connection.findall(body))
    if cell.startswith("bondpad_"):
        counts["bond pads removed"] += 1
        return ""
    if cell == "sg13g2_IOPadIn":
        counts["input pads"] += 1
        return f"{indent}sg13g2_buf_1 {name.strip()} (.A({net(pins['pad'])}), .X({net(pins['p2c'])}));\n"
    if re.match(r"sg13g2_IOPadOut\d+mA$", cell):
        counts["output pads"] += 1
        return f"{indent}sg13g2_buf_1 {name.strip()} (.A({net(pins['c2p'])}), .X({net(pins['pad'])}));\n"
    return match.group(0)


text = instance.sub(rewrite, open(options.netlist).read())
open(options.output, "w").write(text)
print(", ".join(f"{key} {value}" for key, value in counts.items()), file=sys.stderr)
if counts["input pads"] == 0:
    sys.exit("no input pad found: not a netlist of the chip top")
