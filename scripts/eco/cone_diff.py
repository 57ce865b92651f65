#!/usr/bin/env python3
"""Functional ECO: the registers whose fan-in changed between two synthesized netlists,
and the gates that the new netlist needs for them, written as edits for flow/eco.tcl.

  cone_diff.py --old OLD.v --new NEW.v --liberty LIB... --edits EDITS.tcl [--report R.txt]

Registers match by name (the instance name up to Yosys's $_DFF... suffix); gates and
nets don't, so every net is identified by the logic behind it: the cell, pin and inputs
of its driver, down to ports, constants, registers and macros. A register whose
cell or whose input functions differ is replaced. Its new fan-in is copied gate by gate
until a net is reached that the old netlist already has; that net is taken from the
old netlist's driver, so the layout keeps its own gates and buffering there.
"""
import argparse
import collections
import gzip
import hashlib
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)
MASK = (1 << 256) - 1


def fail(message):
    print(f"cone_diff: FAIL: {message}")
    sys.exit(1)


# cells
def read_liberty(paths):
    """Pin directions of every cell, and whether it holds state."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        stack = []
        cell = None
        pin = None
        for match in re.finditer(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;|(\w+)\s*\(([^\)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([\w!]+)\"?\s*;", text):
            if match.group(1) is not None:
                if cell is not None and pin is not None and stack and stack[-1][0] == "pin":
                    cell["functions"][pin] = match.group(1)
            elif match.group(2):
                group, name = match.group(2), match.group(3).strip().strip('"')
                stack.append((group, name))
                if group == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "state": False, "functions": {}})
                elif group in ("pin", "bus") and cell is not None:
                    pin = name
                elif group in ("ff", "latch", "statetable", "memory") and cell is not None:
                    cell["state"] = True
            elif match.group(0) == "}":
                if not stack:
                    fail(f"{path}: unbalanced braces")
                group, _ = stack.pop()
                if group == "cell":
                    cell = None
                elif group in ("pin", "bus"):
                    pin = None
            else:
                key, value = match.group(4), match.group(5)
                if cell is None:
                    continue
                if key == "direction" and pin is not None and stack and stack[-1][0] in ("pin", "bus"):
                    cell["pins"][pin] = value
                elif key == "clock_gating_integrated_cell":
                    cell["state"] = True
    if not cells:
        fail("no cells in the Liberty files")
    for name, cell in cells.items():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if not cell["state"] and not all(pin in cell["functions"] for pin in outputs):
            cell["state"] = True
        if not cell["state"]:
            cell["compiled"] = {pin: compile_function(cell["functions"][pin], name) for pin in outputs}
    return cells


def compile_function(text, cell):
    """A Liberty function as a Python expression on 256-bit words (not, and, xor, or)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(~{primary()} & MASK)"
        if token == "(":
            value = either()
            if tokens[position] != ")":
                fail(f"{cell}: unparsed function {text!r}")
            position += 1
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            value = f"v[{token!r}]"
        else:
            fail(f"{cell}: unparsed function {text!r}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(~{value} & MASK)"
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] == "!" or
                                          tokens[position] == "(" or re.match(r"[A-Za-z_01]", tokens[position])):
            if tokens[position] in "*&":
                position += 1
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = f"({value} ^ {both()})"
        return value

    def either():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            value = f"({value} | {exclusive()})"
        return value

    expression = either()
    if position != len(tokens):
        fail(f"{cell}: unparsed function {text!r}")
    return eval(f"lambda v: {expression}", {"MASK": MASK})


def pin_direction(cells, master, pin):
    pins = cells[master]["pins"]
    return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))


# netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}          # name -> (master, {pin: net})
        self.ports = {}              # bit name -> direction
        self.alias = {}              # net -> net it equals (assign)
        self.widths = {}
        self.read(path, cells)
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output" and net is not None:
                    if net in self.drivers:
                        fail(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def bits(self, tokens, position):
        """One connection expression: returns (list of bit names, next position)."""
        token = tokens[position]
        if token == "{":
            out = []
            position += 1
            while tokens[position] != "}":
                part, position = self.bits(tokens, position)
                out.extend(part)
                if tokens[position] == ",":
                    position += 1
            return out, position + 1
        if "'" in token:
            width, _, value = token.partition("'")
            base, digits = value[0], value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = token.rstrip()
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 5
            return [f"{name}[{high}]"], position + 3
        width = self.widths.get(name)
        if width is None:
            return [name], position
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position

    def read(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            fail(f"{path}: {len(modules)} modules, expected one flat module")
        position = tokens.index(";", modules[0]) + 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token in ("input", "output", "inout"):
                        for bit in (self.bits([name], 0)[0]):
                            self.ports[bit] = token
            elif token == "assign":
                left, position = self.bits(tokens, position + 1)
                if tokens[position] != "=":
                    fail(f"{path}: unparsed assign near {left[:1]}")
                right, position = self.bits(tokens, position + 1)
                if tokens[position] != ";" or len(left) != len(right):
                    fail(f"{path}: unparsed assign to {left[:1]}")
                position += 1
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                master = token
                if master not in cells:
                    fail(f"{path}: cell {master} is in no Liberty file")
                name = tokens[position + 1]
                position += 2
                if tokens[position] != "(":
                    fail(f"{path}: unparsed instance {name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"{path}: unparsed connection of {name}")
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    else:
                        bits, position = self.bits(tokens, position)
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{index}]"] = bit
                    if tokens[position] != ")":
                        fail(f"{path}: unparsed connection of {name}/{pin}")
                    position += 1
                if tokens[position + 1] != ";":
                    fail(f"{path}: unparsed end of {name}")
                position += 2
                self.instances[name.lstrip("\\")] = (master, {pin: self.resolve(net) if net else None
                                                              for pin, net in pins.items()})
        for name, (master, pins) in self.instances.items():
            for pin in pins:
                if pins[pin] is not None:
                    pins[pin] = self.resolve(pins[pin])

    def resolve(self, net):
        net = net.lstrip("\\")
        seen = 0
        while net in self.alias:
            net = self.alias[net].lstrip("\\")
            seen += 1
            if seen > 1000:
                fail(f"{self.path}: assign loop at {net}")
        return net


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Signatures:
    """The logic behind each net, as its values over 256 random assignments of the
    ports and of the registers' outputs, which match by name."""

    def __init__(self, netlist, cells, names=None, side=""):
        self.netlist = netlist
        self.cells = cells
        self.names = names or {}
        self.side = side
        self.memo = {}

    @staticmethod
    def random(label):
        return int.from_bytes(hashlib.sha256(label.encode()).digest(), "big")

    def of(self, net):
        if net in self.memo:
            if self.memo[net] is None:
                fail(f"{self.netlist.path}: combinational loop at {net}")
            return self.memo[net]
        self.memo[net] = None
        if net == "1'b0":
            value = 0
        elif net == "1'b1":
            value = MASK
        elif net in self.netlist.drivers:
            instance, pin = self.netlist.drivers[net]
            master, pins = self.netlist.instances[instance]
            cell = self.cells[master]
            if cell["state"]:
                name = register_name(instance)
                name = self.names.get(name, name)
                if name.startswith("?"):
                    value = self.random(f"{self.side} {name} {pin}")
                else:
                    value = self.random(f"state {name} {pin}")
            else:
                inputs = {}
                for name, other in pins.items():
                    if pin_direction(self.cells, master, name) == "input":
                        if other is None:
                            fail(f"{self.netlist.path}: {instance}/{name} is open")
                        inputs[name] = self.of(other)
                try:
                    value = cell["compiled"][pin](inputs)
                except KeyError as error:
                    fail(f"{self.netlist.path}: {instance} ({master}) lacks input {error}")
        elif self.netlist.ports.get(net) == "input":
            value = self.random(f"port {net}")
        else:
            fail(f"{self.netlist.path}: net {net} has no driver")
        self.memo[net] = value
        return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, type=Path, help="the start layout's synthesized netlist")
    parser.add_argument("--new", required=True, type=Path, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--edits", required=True, type=Path, help="Tcl edits for flow/eco.tcl")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--prefix", default="eco_", help="names of the new gates and nets")
    parser.add_argument("--max-registers", type=int, default=64,
                        help="more changed registers than this is taken as a synthesis that moved, not an ECO")
    args = parser.parse_args()
    for path in [args.old, args.new, *args.liberty]:
        if not path.is_file():
            fail(f"missing {path}")

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    def state_instances(netlist):
        found = {}
        for name, (master, _) in netlist.instances.items():
            if cells[master]["state"]:
                key = register_name(name)
                if key in found:
                    fail(f"{netlist.path}: two registers named {key}")
                found[key] = name
        return found

    old_registers = state_instances(old)
    new_registers = state_instances(new)
    if set(old.ports) != set(new.ports):
        fail("the netlists' ports differ")

    def inputs(netlist, signatures, instance):
        master, pins = netlist.instances[instance]
        return master, tuple(sorted((pin, signatures.of(net) if net else "open") for pin, net in pins.items()
                                    if pin_direction(cells, master, pin) == "input"))

    # registers that synthesis named differently
    # Equal registers are merged, and the merged one takes either name. A register found
    # in one netlist alone is paired with the one of the other whose inputs have the
    # same logic. Unpaired registers' outputs take values of their own side, so only
    # logic that pairs reach agrees, and each round pairs those that now agree.
    renamed = {}
    while True:
        only_old = sorted(set(old_registers) - set(new_registers) - set(renamed.values()))
        only_new = sorted(set(new_registers) - set(old_registers) - set(renamed))
        if not only_old and not only_new:
            break
        old_wild = Signatures(old, cells, {name: "?" + name for name in only_old}, "old")
        new_wild = Signatures(new, cells, {**{name: "?" + name for name in only_new}, **renamed}, "new")
        by_logic = collections.defaultdict(lambda: ([], []))
        for name in only_old:
            by_logic[inputs(old, old_wild, old_registers[name])][0].append(name)
        for name in only_new:
            by_logic[inputs(new, new_wild, new_registers[name])][1].append(name)
        paired = 0
        for olds, news in by_logic.values():
            if len(olds) == 1 and len(news) == 1:
                renamed[news[0]] = olds[0]
                paired += 1
        if not paired:
            fail(f"{len(only_old)} registers of the old netlist and {len(only_new)} of the new one "
                 f"have no partner (first {(only_old or only_new)[0]})")
    if renamed:
        print(f"cone_diff: {len(renamed)} registers named differently by synthesis, paired by their inputs")
    old_signatures = Signatures(old, cells)
    new_signatures = Signatures(new, cells, renamed)
    new_registers = {renamed.get(name, name): instance for name, instance in new_registers.items()}

    # changed registers
    changed = []
    for key in sorted(old_registers):
        if inputs(old, old_signatures, old_registers[key]) != inputs(new, new_signatures, new_registers[key]):
            changed.append(key)
    outputs_changed = [port for port, direction in new.ports.items()
                       if direction == "output" and new_signatures.of(new.resolve(port)) != old_signatures.of(old.resolve(port))]
    if outputs_changed:
        fail(f"{len(outputs_changed)} output ports change their logic (first {outputs_changed[0]}); not handled")
    if not changed:
        fail("no register changed: the netlists agree")
    if len(changed) > args.max_registers:
        fail(f"{len(changed)} registers changed, more than {args.max_registers}")

    # nets the old netlist has, by their logic
    old_nets = collections.defaultdict(list)
    for net in list(old.drivers) + [port for port, direction in old.ports.items() if direction == "input"]:
        old_nets[old_signatures.of(net)].append(net)

    def old_reference(net):
        """An existing net of the layout for an old-netlist net: its driver's pin, or its port.
        Buffers are looked through, since the flow removes synthesis buffers."""
        while net in old.drivers:
            instance, pin = old.drivers[net]
            master, pins = old.instances[instance]
            inputs = [other for name, other in pins.items() if pin_direction(cells, master, name) == "input"]
            if master.startswith("BUF") and len(inputs) == 1 and inputs[0] is not None:
                net = inputs[0]
                continue
            return ["pin", instance, pin, master]
        return ["port", net]

    new_cells = {}
    new_nets = {}

    def copy_instance(instance):
        if instance in new_cells:
            return
        master, pins = new.instances[instance]
        copied = {}
        new_cells[instance] = (f"{args.prefix}{len(new_cells)}", master, copied)
        for name, other in pins.items():
            if other is not None and pin_direction(cells, master, name) == "output":
                new_nets.setdefault(other, f"{args.prefix}net_{len(new_nets)}")
                copied[name] = ["new", new_nets[other]]
        for name, other in pins.items():
            if other is not None and pin_direction(cells, master, name) != "output":
                copied[name] = reference(other)

    def reference(net):
        digest = new_signatures.of(net)
        if digest in (0, MASK):
            return ["tie", 0 if digest == 0 else 1]
        if digest in old_nets:
            candidates = sorted(old_nets[digest], key=lambda name: (name.startswith("_"), name))
            found = []
            for candidate in candidates[:8]:
                if old_reference(candidate) not in found:
                    found.append(old_reference(candidate))
            return ["old", *found]
        if net not in new.drivers:
            fail(f"new net {net} has no driver and no match in the old netlist")
        instance, _ = new.drivers[net]
        if cells[new.instances[instance][0]]["state"]:
            fail(f"new net {net} comes from state element {instance}, which the old netlist lacks")
        copy_instance(instance)
        return ["new", new_nets[net]]

    registers = []
    for key in changed:
        old_instance = old_registers[key]
        new_instance = new_registers[key]
        old_master, old_pins = old.instances[old_instance]
        master, pins = new.instances[new_instance]
        connections = {}
        for pin, net in pins.items():
            direction = pin_direction(cells, master, pin)
            if net is None:
                continue
            if direction == "output":
                if pin not in old_pins or old_pins[pin] is None:
                    fail(f"register {key}: output {pin} was not used before")
                if new_signatures.of(net) != old_signatures.of(old_pins[pin]):
                    fail(f"register {key}: output {pin} means another thing now")
                connections[pin] = ["keep", pin]
            elif pin in old_pins and old_pins[pin] is not None and \
                    new_signatures.of(net) == old_signatures.of(old_pins[pin]):
                connections[pin] = ["keep", pin]
            else:
                connections[pin] = reference(net)
        for pin, net in old_pins.items():
            if net is not None and pin_direction(cells, old_master, pin) == "output" and pin not in pins:
                fail(f"register {key}: output {pin} is lost")
        registers.append((old_instance, new_instance, master, connections))

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        return "{" + str(value) + "}"

    lines = [f"# written by scripts/eco/cone_diff.py from {args.old.name} (old) and {args.new.name} (new)",
             "set eco_registers {"]
    for old_instance, new_instance, master, connections in registers:
        pins = [[pin, *connections[pin]] for pin in sorted(connections)]
        lines.append("  " + tcl([old_instance, new_instance, master, pins]))
    lines.append("}")
    lines.append("set eco_cells {")
    for source in sorted(new_cells, key=lambda name: new_cells[name][0]):
        name, master, pins = new_cells[source]
        lines.append("  " + tcl([name, master, [[pin, *pins[pin]] for pin in sorted(pins)], source]))
    lines.append("}")
    args.edits.write_text("\n".join(lines) + "\n")

    def text(value):
        if isinstance(value, list):
            return "(" + " ".join(text(item) for item in value) + ")"
        return str(value)

    report = [f"cone_diff: {len(changed)} registers changed, {len(new_cells)} gates copied, {len(new_nets)} new nets"]
    for old_instance, new_instance, master, connections in registers:
        report.append(f"register {register_name(old_instance)}: {old.instances[old_instance][0]} -> {master}")
        for pin in sorted(connections):
            report.append(f"  {pin}: {text(connections[pin])}")
    for source in sorted(new_cells, key=lambda name: new_cells[name][0]):
        name, master, pins = new_cells[source]
        report.append(f"gate {name} ({master}, {source} in the new netlist)")
        for pin in sorted(pins):
            report.append(f"  {pin}: {text(pins[pin])}")
    text = "\n".join(report) + "\n"
    if args.report:
        args.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
