"""Copy a structural Verilog netlist without the instances of the given cells."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--cell", action="append", required=True, help="cell name; * matches any text")
options = parser.parse_args()

patterns = [re.compile(re.escape(cell).replace(r"\*", ".*") + "$") for cell in options.cell]
text = open(options.netlist).read()
removed = 0


def keep(match):
    global removed
    if any(pattern.match(match.group(1)) for pattern in patterns):
        removed += 1
        return ""
    return match.group(0)


# an instance statement: cell name, instance name, connections, semicolon
text = re.sub(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((?:[^;]*?)\);\n", keep, text, flags=re.M | re.S)
open(options.output, "w").write(text)
print(f"{removed} instances removed", file=sys.stderr)
