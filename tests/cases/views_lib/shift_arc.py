#!/usr/bin/env python3
"""Copies a timing model with every delay of one pin's arcs moved by a number of ps."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("model", type=Path)
parser.add_argument("pin")
parser.add_argument("shift", type=float, help="ps")
parser.add_argument("copy", type=Path)
args = parser.parse_args()

text = args.model.read_text()
start = text.find(f'    pin("{args.pin}") {{\n')
end = text.find("\n    }\n", start)
if start < 0 or end < 0:
    sys.exit(f"shift_arc: no pin {args.pin} in {args.model}")
block = text[start:end]
tables = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\n(?:\s*index_1\([^)]*\);\n)?\s*values\(\")([^\"]+)")
moved, count = tables.subn(lambda match: match.group(1) + ",".join(
    f"{float(value) + args.shift:.5f}" for value in match.group(2).split(",")), block)
if count == 0:
    sys.exit(f"shift_arc: pin {args.pin} has no delay or constraint table")
args.copy.write_text(text[:start] + moved + text[end:])
print(f"shift_arc: {count} tables of {args.pin} moved by {args.shift} ps")
