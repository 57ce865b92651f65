#!/usr/bin/env python3
"""Check of the block abstract against the netlist: check_lef.py LEF NETLIST [--top NAME]
Exit status 0 when it holds, 1 on a fault, 2 when the check cannot run."""
import argparse
import sys

# The reader beside this script is imported without leaving a bytecode cache in the repository.
sys.dont_write_bytecode = True
import lef_abstract  # noqa: E402

ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def on_edge(box, size):
    left, bottom, right, top = box
    width, height = size
    return left <= 0 or bottom <= 0 or abs(right - width) < 1e-4 or abs(top - height) < 1e-4


def faults(abstract, ports, top):
    found = []
    if abstract.name != top:
        found.append(f"the abstract is of {abstract.name}, not {top}")

    # signal pins
    missing = sorted(set(ports) - set(abstract.pins))
    if missing:
        found.append(f"{len(missing)} ports of the netlist have no pin: {', '.join(missing[:5])}")
    extra = sorted(set(abstract.pins) - set(ports) - set(SUPPLIES))
    if extra:
        found.append(f"{len(extra)} pins are no port of the netlist: {', '.join(extra[:5])}")
    for name in sorted(set(ports) & set(abstract.pins)):
        pin = abstract.pins[name]
        if not pin["shapes"]:
            found.append(f"pin {name} has no shape")
        elif not any(on_edge(box, abstract.size) for _, box in pin["shapes"]):
            found.append(f"pin {name} does not reach the block edge")
        if pin["use"] in ("POWER", "GROUND"):
            found.append(f"signal pin {name} is marked {pin['use']}")

    # supplies
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            found.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            found.append(f"supply pin {name} is marked {pin['use']}, not {use}")
        if not pin["shapes"]:
            found.append(f"supply pin {name} has no shape")
        layers = sorted({layer for layer, _ in pin["shapes"]} - {SUPPLY_LAYER})
        if layers:
            found.append(f"supply pin {name} has shapes on {', '.join(layers)}, not only on {SUPPLY_LAYER}")

    # obstructions
    bare = [layer for layer in ROUTING_LAYERS if not abstract.obstructions.get(layer)]
    if bare:
        found.append(f"no obstruction on {', '.join(bare)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kluang_xce")
    args = parser.parse_args()
    try:
        abstract = lef_abstract.read(args.lef)
        ports = lef_abstract.ports(args.netlist, args.top)
    except lef_abstract.CannotRun as error:
        print(f"check_lef: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"check_lef: cannot run: unreadable input ({type(error).__name__}: {error})")
        return 2

    found = faults(abstract, ports, args.top)
    for fault in found:
        print(f"check_lef: FAIL: {fault}")
    supply_shapes = sum(len(abstract.pins[name]["shapes"]) for name in SUPPLIES if name in abstract.pins)
    print(f"check_lef: {len(ports)} ports, {len(abstract.pins)} pins, {supply_shapes} supply shapes, "
          f"obstructions on {', '.join(sorted(abstract.obstructions, key=lambda layer: (len(layer), layer)))}: "
          f"{'FAIL' if found else 'PASS'}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
