#!/usr/bin/env python3
"""Copy of a netlist with the D pin of the first proc reset pipeline copy left open"""
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = r"(?ms)^(\s*\w+\s+\\?u_proc_reset_pipeline\.copies\[0\]\.copy_n\S*\s*\(.*?\.D\()([^)]*)(\))"
text, count = re.subn(pattern, r"\1\3", text, count=1)
if count != 1:
    sys.exit(f"open_reset: no proc reset pipeline copy 0 in {source}")
with open(target, "w") as handle:
    handle.write(text)
