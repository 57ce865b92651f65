#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken at its middle stage"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
import scan_chains  # noqa: E402


def statement(text, name):
    match = re.search(r"(?m)^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", text, re.S)
    if not match:
        sys.exit(f"break_chain: no instance {name} in the netlist")
    return match


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)", body, re.S)
    if not match:
        sys.exit(f"break_chain: no pin {pin} in {body[:80]}")
    return match


def reconnect(text, name, pin, net):
    found = statement(text, name)
    body = found.group(0)
    old = pin_net(body, pin)
    body = body[:old.start(1)] + net + body[old.end(1):]
    return text[:found.start()] + body + text[found.end():]


def driven_by_logic(design, net):
    """Whether the net's driver, followed back through buffers and inverters, is a logic gate."""
    for _ in range(64):
        if not isinstance(net, str):
            return False
        found, net = design.driver(net)
        if found is None:
            return False
        name, _ = found
        master, pins = design.instances[name]
        role = scan_chains.kind(master)
        if role in ("buffer", "inverter"):
            net = pins.get("A")
            continue
        return role == "logic"
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("functional", "bypass"), default="functional")
    args = parser.parse_args()

    design = scan_chains.Design(args.netlist, args.models)
    stages, _, error = design.trace(args.chain)
    flops = [stage["name"] for stage in stages if stage["kind"] == "flop"]
    if error or len(flops) < 4:
        sys.exit(f"break_chain: chain {args.chain} is not intact in the good netlist")
    middle = len(flops) // 2
    with open(args.netlist) as handle:
        text = handle.read()

    # A functional break puts the stage's SI on its own D net, so the chain no
    # longer shifts. A bypass feeds the next stage from this stage's SI, so the
    # chain still shifts, one stage short, and this flop is on no chain.
    victim = flops[middle]
    if args.mode == "functional":
        # The stage must take a net that logic drives: a D net driven, through buffers
        # or inverters, by another scan flop's QN would still shift as a shorter chain.
        # That happened on a netlist placed in CI (8 flops then stood on no chain, so the
        # check failed, but not in the way this case tests).
        for offset in range(len(flops) - middle - 1):
            victim = flops[middle + offset]
            net = pin_net(statement(text, victim).group(0), "D").group(1)
            if driven_by_logic(design, design.instances[victim][1].get("D")):
                middle += offset
                break
        else:
            sys.exit(f"break_chain: no stage of chain {args.chain} after {middle} has a D net driven by logic")
        text = reconnect(text, victim, "SI", net)
        print(f"break_chain: SI of {victim} (chain {args.chain}, stage {middle}) now on its D net {net.strip()}")
    else:
        net = pin_net(statement(text, victim).group(0), "SI").group(1)
        text = reconnect(text, flops[middle + 1], "SI", net)
        print(f"break_chain: {victim} (chain {args.chain}, stage {middle}) bypassed")
    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
