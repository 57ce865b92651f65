#!/usr/bin/env python3
"""Broken copies of a flat kluang_xce netlist for the pulse check: make_bad.py CASE GOOD.v BAD.v"""
import re
import sys


def instance_span(lines, name):
    """First and last line of the instance called name (escaped, as written by OpenROAD)."""
    for first, line in enumerate(lines):
        fields = line.split()
        if len(fields) >= 2 and fields[1] == name:
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"no instance {name}")


def main():
    case, good, bad = sys.argv[1:4]
    with open(good) as handle:
        lines = handle.readlines()

    # scan_clk leaks through the fe scan gate in every mode
    if case == "fe_scan_gate_open":
        first, last = instance_span(lines, r"\u_fe_clock.u_scan_gate.u_icg")
        text = "".join(lines[first:last + 1])
        text, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", text)
        if count != 1:
            sys.exit("the fe scan gate has no ENA pin")
        lines[first:last + 1] = [text]
    # an AND in place of the proc functional ICG cuts the pulse whenever its enable changes
    elif case == "proc_func_gate_and":
        name = r"\u_proc_clock.u_func_gate.u_icg"
        first, last = instance_span(lines, name)
        text = "".join(lines[first:last + 1])
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", text))
        if not {"CLK", "ENA", "GCLK"} <= pins.keys():
            sys.exit(f"{name} lacks CLK, ENA or GCLK")
        lines[first:last + 1] = [f" AND2x2_ASAP7_75t_L {name} (.A({pins['CLK']}),\n"
                                 f"    .B({pins['ENA']}),\n    .Y({pins['GCLK']}));\n"]
    # the check can't find the host output to watch
    elif case == "host_or_renamed":
        name = r"\u_host_clock.u_clock_or.u_or"
        first, _ = instance_span(lines, name)
        lines[first] = lines[first].replace(name + " ", r"\u_host_clock.u_or_spare ", 1)
    else:
        sys.exit(f"unknown case {case}")

    with open(bad, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
