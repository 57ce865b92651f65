#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from the scan ports, and the check of a shift simulation."""
import argparse
import json
import math
import re
import sys

BALANCE_LIMIT = 0.10
MIN_WINDOW = 64
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout"}


class CannotRun(Exception):
    pass


# netlist reader
def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?<![\\\S])//[^\n]*", " ", text)
    return TOKEN.findall(text)


def parse_net(words, index):
    word = words[index]
    if word == "{":
        bits = []
        index += 1
        while words[index] != "}":
            if words[index] == ",":
                index += 1
                continue
            net, index = parse_net(words, index)
            bits.extend(net if isinstance(net, list) else [net])
        return bits, index + 1
    if "'" in word:
        return None, index + 1
    name = word[1:] if word.startswith("\\") else word
    index += 1
    if index + 2 < len(words) and words[index] == "[" and words[index + 2] == "]":
        name = f"{name}[{words[index + 1]}]"
        index += 3
    return name, index


def read_netlist(path):
    words = tokens(path)
    modules = [index for index, word in enumerate(words) if word == "module"]
    if len(modules) != 1:
        raise CannotRun(f"{path} holds {len(modules)} modules, a flat netlist has one")
    index = modules[0] + 2
    while words[index] != ";":
        index += 1
    index += 1
    ports = {}
    instances = {}
    aliases = {}
    while words[index] != "endmodule":
        word = words[index]
        if word in KEYWORDS:
            index += 1
            high = low = None
            if words[index] == "[":
                high, low = int(words[index + 1]), int(words[index + 3])
                index += 5
            while words[index] != ";":
                if words[index] != ",":
                    name = words[index].lstrip("\\")
                    if high is None:
                        ports[name] = word
                    else:
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = word
                index += 1
            index += 1
        elif word in ("wire", "reg", "tri", "supply0", "supply1"):
            while words[index] != ";":
                index += 1
            index += 1
        elif word == "assign":
            target, index = parse_net(words, index + 1)
            source, index = parse_net(words, index + 1)
            if isinstance(target, str):
                aliases[target] = source
            index += 1
        else:
            master = word
            index += 1
            if words[index] == "#":
                depth = 0
                index += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                    if depth == 0:
                        break
            name = words[index].lstrip("\\")
            index += 2
            pins = {}
            while words[index] != ")":
                if words[index] == ".":
                    pin = words[index + 1]
                    index += 3
                    if words[index] != ")":
                        net, index = parse_net(words, index)
                        pins[pin] = net
                    index += 1
                else:
                    index += 1
            index += 2
            instances[name] = (master, pins)
    return ports, instances, aliases


def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            words = TOKEN.findall(body)
            for index, word in enumerate(words):
                if word not in KEYWORDS:
                    continue
                for other in words[index + 1:]:
                    if other in (";", ")") or other in KEYWORDS:
                        break
                    if re.fullmatch(r"[A-Za-z_]\w*", other) and other not in ("wire", "reg", "signed"):
                        pins[other] = word
            directions[name] = pins
    return directions


# chain trace
def kind(master):
    for prefix, name in (("SDF", "flop"), ("DLL", "latch"), ("DHL", "latch"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("CKINV", "inverter"), ("ICG", "gate"), ("OR2", "switch")):
        if master.startswith(prefix):
            return name
    return "logic"


class Design:
    def __init__(self, netlist, models):
        self.ports, self.instances, self.aliases = read_netlist(netlist)
        directions = read_directions(models)
        missing = sorted({master for master, _ in self.instances.values()} - set(directions))
        if missing:
            raise CannotRun("no model for " + ", ".join(missing))
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "output" and isinstance(net, str):
                    self.drivers[net] = (name, pin)
        self.trees = {}

    def driver(self, net):
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        if not isinstance(net, str):
            return None, net
        return self.drivers.get(net), net

    def clock_tree(self, net):
        """The clock controller whose OR drives a clock pin, found back through buffers and gates."""
        seen = []
        tree = None
        while tree is None:
            if net in self.trees:
                tree = self.trees[net]
                break
            seen.append(net)
            found, net = self.driver(net)
            if found is None:
                tree = f"port {net}" if self.ports.get(net) == "input" else "open"
                break
            name, _ = found
            master, pins = self.instances[name]
            role = kind(master)
            if role in ("buffer", "inverter"):
                net = pins.get("A")
            elif role == "gate":
                net = pins.get("CLK")
            elif role == "switch":
                tree = name.split(".")[0]
            else:
                tree = f"logic {name}"
        for visited in seen:
            self.trees[visited] = tree
        return tree

    def trace(self, chain):
        """Stages of one chain in shift order, followed back from scan_out to scan_in."""
        start = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        stages = []
        inversions = 0
        seen = set()
        error = None
        while net != start:
            if net in seen:
                error = f"loops back to net {net}"
                break
            seen.add(net)
            found, net = self.driver(net)
            if found is None:
                if not isinstance(net, str):
                    error = "is tied to a constant"
                elif self.ports.get(net) == "input":
                    error = f"reaches port {net} instead of {start}"
                else:
                    error = f"net {net} has no driver"
                break
            name, pin = found
            master, pins = self.instances[name]
            role = kind(master)
            if role == "flop" and pin == "QN":
                stages.append({"name": name, "kind": "flop", "tree": self.clock_tree(pins.get("CLK"))})
                inversions += 1
                net = pins.get("SI")
            elif role == "latch" and pin == "Q":
                stages.append({"name": name, "kind": "latch", "tree": self.clock_tree(pins.get("CLK"))})
                net = pins.get("D")
            elif role in ("buffer", "inverter"):
                inversions += role == "inverter"
                net = pins.get("A")
            else:
                error = f"leaves the scan path at {name} ({master}, pin {pin})"
                break
            if net is None:
                error = f"stage {name} has an open input"
                break
        stages.reverse()
        return stages, inversions, error

    def scan_flops(self):
        return {name for name, (master, _) in self.instances.items() if kind(master) == "flop"}


def first_stage(name):
    return re.search(r"(^|\.)stage1[^.]*$", name) is not None


def chain_faults(stages):
    faults = []
    previous = None
    latch = None
    for stage in stages:
        if stage["kind"] == "latch":
            latch = stage
            continue
        if previous is not None and stage["tree"] != previous["tree"]:
            if latch is None:
                faults.append(f"no lockup latch from {previous['tree']} into {stage['tree']} "
                              f"before {stage['name']}")
            elif latch["tree"] != previous["tree"]:
                faults.append(f"lockup {latch['name']} is clocked by {latch['tree']}, not by {previous['tree']}")
        previous = stage
        latch = None
    flops = [stage for stage in stages if stage["kind"] == "flop"]
    for stage in flops:
        if not stage["tree"].startswith("u_"):
            faults.append(f"{stage['name']} is clocked from {stage['tree']}, not a clock controller")
    if flops and first_stage(flops[-1]["name"]):
        faults.append(f"ends on the synchronizer first stage {flops[-1]['name']}")
    return faults


def read_report(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"chain (\d+)$", line.strip())
                if match:
                    current = int(match.group(1))
                    chains[current] = []
                elif line.startswith("end chain"):
                    current = None
                elif current is not None and line.strip():
                    name = re.sub(r"\\(.)", r"\1", line.split()[0])
                    chains[current].append(name)
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    return chains


def summary(stages):
    parts = []
    for stage in stages:
        if stage["kind"] != "flop":
            continue
        if parts and parts[-1][0] == stage["tree"]:
            parts[-1][1] += 1
        else:
            parts.append([stage["tree"], 1])
    return ", ".join(f"{tree} {count}" for tree, count in parts)


def trace_command(args):
    design = Design(args.netlist, args.models)
    chains = len([port for port in design.ports if port.startswith("scan_in[")])
    if chains == 0 or chains != len([port for port in design.ports if port.startswith("scan_out[")]):
        raise CannotRun("the netlist has no matching scan_in and scan_out ports")
    report = read_report(args.report) if args.report else None

    results = []
    covered = {}
    for chain in range(chains):
        stages, inversions, error = design.trace(chain)
        faults = [f"trace {error}"] if error else []
        faults += chain_faults(stages)
        flops = [stage["name"] for stage in stages if stage["kind"] == "flop"]
        for name in flops:
            if name in covered:
                faults.append(f"{name} is also on chain {covered[name]}")
            covered[name] = chain
        if report is not None:
            order = [stage["name"] for stage in stages]
            if order != report.get(chain):
                expected = report.get(chain, [])
                position = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b),
                                min(len(order), len(expected)))
                faults.append(f"order differs from the stitch report at stage {position} "
                              f"({len(order)} stages here, {len(expected)} in the report)")
        results.append({"chain": chain, "length": len(flops), "inverting": inversions % 2 == 1,
                        "traced": error is None, "faults": faults,
                        "lockups": [stage["name"] for stage in stages if stage["kind"] == "latch"],
                        "trees": summary(stages), "first": flops[0] if flops else "",
                        "last": flops[-1] if flops else ""})

    for result in results:
        if result["traced"]:
            print(f"chain {result['chain']}: {result['length']} flops, "
                  f"{'inverting' if result['inverting'] else 'not inverting'}, {result['trees']}"
                  + (f", lockup {' '.join(result['lockups'])}" if result["lockups"] else ""))
        else:
            print(f"chain {result['chain']}: broken, {result['length']} flops back from scan_out")

    # coverage and balance
    problems = []
    loose = sorted(design.scan_flops() - set(covered))
    print(f"scan flops: {len(design.scan_flops())} in the netlist, {len(covered)} on the chains")
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, e.g. {', '.join(loose[:3])}")
    lengths = [result["length"] for result in results if result["traced"]]
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        verdict = "PASS" if spread <= BALANCE_LIMIT else "FAIL"
        print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, "
              f"{100 * spread:.1f}% apart (limit {100 * BALANCE_LIMIT:.0f}%): {verdict}")
        if verdict == "FAIL":
            problems.append("chains are not balanced within 10%")
    else:
        print("balance: FAIL, no chain could be traced")
        problems.append("no chain traced")

    with open(args.output, "w") as handle:
        json.dump({"chains": results, "problems": problems,
                   "cycles": 2 * max(lengths + [math.ceil(len(design.scan_flops()) / chains)]) + MIN_WINDOW},
                  handle, indent=1)
    return 1 if problems or any(result["faults"] for result in results) else 0


# shift check
def check_command(args):
    try:
        with open(args.chains) as handle:
            trace = json.load(handle)
        with open(args.log) as handle:
            lines = handle.read().split("\n")
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read the trace or the simulation log: {error}")
    chains = trace["chains"]
    inputs = []
    outputs = []
    done = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "done" and len(fields) == 2:
            done = int(fields[1])
        elif (len(fields) == 3 and fields[0] == str(len(inputs)) and re.fullmatch(r"[01]+", fields[1])
              and re.fullmatch(r"[01xz]+", fields[2]) and len(fields[1]) == len(fields[2]) == len(chains)):
            inputs.append(fields[1])
            outputs.append(fields[2])
        else:
            raise CannotRun(f"unparsed line in {args.log}: {line[:80]}")
    if done is None or done != len(inputs):
        raise CannotRun(f"{args.log} is incomplete ({len(inputs)} cycles, end marker {done})")
    cycles = len(inputs)

    failed = 0
    for result in chains:
        chain = result["chain"]
        column = len(chains) - 1 - chain
        sent = [int(row[column]) for row in inputs]
        seen = [row[column] for row in outputs]

        # delay and inversion seen at scan_out
        measured = None
        for delay in range(cycles - MIN_WINDOW + 1):
            for inverted in (0, 1):
                if all(seen[k] == str(sent[k - delay] ^ inverted) for k in range(delay, cycles)):
                    measured = (delay, inverted == 1)
                    break
            if measured:
                break

        length = result["length"]
        reasons = list(result["faults"])
        checked = cycles - length
        if not result["traced"]:
            pass
        elif checked < MIN_WINDOW:
            reasons.append(f"only {checked} bits leave the chain after its length")
        else:
            wrong = sum(seen[k] != str(sent[k - length] ^ result["inverting"]) for k in range(length, cycles))
            if wrong:
                reasons.append(f"{wrong} of {checked} bits wrong after {length} cycles")
        if measured is None:
            reasons.append("scan_out never follows scan_in")
            shown = "no delay matches"
        else:
            shown = f"{measured[0]} cycles{' inverted' if measured[1] else ''} measured"
            if result["traced"] and measured != (length, result["inverting"]):
                reasons.append(f"the netlist gives {length} cycles{' inverted' if result['inverting'] else ''}")
        if reasons:
            failed += 1
            size = f"{length} flops" if result["traced"] else f"broken {length} flops back from scan_out"
            print(f"chain {chain}: FAIL, {size}, {shown}: {'; '.join(reasons)}")
        else:
            print(f"chain {chain}: PASS, {length} flops, {shown}, {checked} bits checked")
    for problem in trace["problems"]:
        print(f"FAIL: {problem}")
    passed = len(chains) - failed
    print(f"scan shift: {passed} of {len(chains)} chains pass, {cycles} shift cycles")
    return 1 if failed or trace["problems"] else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("output")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--report")
    check = commands.add_parser("check")
    check.add_argument("chains")
    check.add_argument("log")
    args = parser.parse_args()
    try:
        if args.command == "trace":
            return trace_command(args)
        return check_command(args)
    except CannotRun as error:
        print(f"scan_chains: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"scan_chains: cannot run: unreadable input ({type(error).__name__}: {error})")
        return 2


if __name__ == "__main__":
    sys.exit(main())
