#!/usr/bin/env python3
"""Functional models of the ASAP7 standard cells for gate-level simulation, written at run time."""
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg open_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;
endmodule
"""


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(2)


def liberty_files(flow_home, corner):
    files = []
    for group in GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(
                flow_home, "platforms/asap7/lib/NLDM",
                f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {threshold} {corner} Liberty file under {flow_home}")
            files.extend(found)
    return files


def liberty_cells(path):
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)


def delay_outputs(module, delay):
    # Zero-delay clock trees in an event simulator let a register see its
    # neighbour's new value in the same time step, so every sequential cell
    # drives its outputs after a small delay.
    if "always" not in module or delay == "0":
        return module
    outputs = re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", module, re.M)
    for name in outputs:
        module = re.sub(rf"^(\s*)assign {name} = ", rf"\1assign #{delay} {name} = ", module, flags=re.M)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--delay", default="1", help="output delay of sequential cells, in time units")
    parser.add_argument("--netlist", help="adds empty modules for the physical-only cells it uses")
    args = parser.parse_args()

    files = liberty_files(args.flow_home, args.corner)

    # functional models from Liberty
    with tempfile.TemporaryDirectory() as scratch:
        generated = os.path.join(scratch, "cells.v")
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
        script += f"write_verilog -noattr {generated}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(generated):
            fail("yosys could not read the Liberty files:\n" + result.stdout[-2000:] + result.stderr[-2000:])
        with open(generated) as handle:
            text = handle.read()

    modules = re.findall(r"^module .*?^endmodule\n", text, re.M | re.S)
    names = {re.match(r"module (\w+)", module).group(1) for module in modules}

    # clock gates, which Liberty describes by a state table only
    cells = set()
    for path in files:
        cells.update(liberty_cells(path))
    gates = sorted(name for name in cells if name.startswith("ICG") and name not in names)
    missing = sorted(cells - names - set(gates))
    if missing:
        fail("no functional model for " + ", ".join(missing))

    # physical-only cells of the netlist
    stubs = []
    if args.netlist:
        with open(args.netlist) as handle:
            netlist = handle.read()
        empty = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(\s*\)\s*;", netlist, re.M))
        stubs = sorted(empty - names - set(gates))

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ps/1ps\n\n")
        for module in modules:
            handle.write(delay_outputs(module, args.delay))
        for name in gates:
            handle.write(ICG_MODEL.format(name=name))
        for name in stubs:
            handle.write(f"module {name} ();\nendmodule\n")
    print(f"cell_models: {len(modules)} cells from {len(files)} Liberty files, "
          f"{len(gates)} clock gates, {len(stubs)} physical-only cells")


if __name__ == "__main__":
    main()
