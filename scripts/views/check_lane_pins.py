#!/usr/bin/env python3
"""Check of the lane-bus pin table against the block abstract: check_lane_pins.py TABLE LEF
Exit status 0 when every row agrees, 1 on a fault, 2 when the check cannot run."""
import argparse
import csv
import re
import sys

# The reader beside this script is imported without leaving a bytecode cache in the repository.
sys.dont_write_bytecode = True
import lef_abstract  # noqa: E402

FIELDS = ["lane_data", "lane_edge", "lane_tie", "lane_amp", "lane_phase", "lane_valid", "lane_lock"]
LANES = 8
COLUMNS = ["port", "lane", "field", "bit", "side", "layer", "x_um", "y_um"]
TOLERANCE = 0.0015


def side(box, size):
    left, bottom, right, top = box
    width, height = size
    if bottom <= 0:
        return "south"
    if abs(top - height) < 1e-4:
        return "north"
    if left <= 0:
        return "west"
    if abs(right - width) < 1e-4:
        return "east"
    return "inside"


def read_table(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise lef_abstract.CannotRun(f"cannot read {path}: {error}")
    rows = list(csv.reader(lines))
    if not rows or rows[0] != COLUMNS:
        raise lef_abstract.CannotRun(f"{path} does not begin with the columns {','.join(COLUMNS)}")
    return rows[1:]


def faults(rows, abstract):
    found = []

    # the abstract's lane pins
    expected = {}
    for name, pin in abstract.pins.items():
        if not name.startswith("lane_"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if not match or match.group(1) not in FIELDS:
            found.append(f"pin {name} of the abstract is on no lane field")
            continue
        if len(pin["shapes"]) != 1:
            found.append(f"pin {name} has {len(pin['shapes'])} shapes in the abstract, not one")
            continue
        expected[name] = (match.group(1), int(match.group(2)), pin["shapes"][0])
    widths = {field: sum(1 for bus, _, _ in expected.values() if bus == field) for field in FIELDS}
    for field, width in widths.items():
        if width == 0 or width % LANES:
            found.append(f"{field} has {width} pins in the abstract, not a multiple of {LANES} lanes")
            return found

    # rows
    seen = set()
    keys = []
    for number, row in enumerate(rows, 1):
        if len(row) != len(COLUMNS):
            found.append(f"row {number} has {len(row)} columns: {','.join(row)}")
            continue
        port, lane, field, bit, edge, layer, x, y = row
        try:
            lane, bit, x, y = int(lane), int(bit), float(x), float(y)
        except ValueError:
            found.append(f"row {number} ({port}) has an unreadable number")
            continue
        if port in seen:
            found.append(f"{port} is listed twice")
            continue
        seen.add(port)
        if port not in expected:
            found.append(f"{port} is no lane pin of the abstract")
            continue
        bus, index, (shape_layer, box) = expected[port]
        per_lane = widths[bus] // LANES
        if (field, lane, bit) != (bus, index // per_lane, index % per_lane):
            found.append(f"{port} is listed as {field} lane {lane} bit {bit}, "
                         f"not lane {index // per_lane} bit {index % per_lane}")
        keys.append((lane, FIELDS.index(field) if field in FIELDS else len(FIELDS), bit, port))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if layer != shape_layer:
            found.append(f"{port} is listed on {layer}, the abstract has it on {shape_layer}")
        if abs(x - centre[0]) > TOLERANCE or abs(y - centre[1]) > TOLERANCE:
            found.append(f"{port} is listed at ({x:.3f}, {y:.3f}), the abstract has it at "
                         f"({centre[0]:.3f}, {centre[1]:.3f})")
        if edge != side(box, abstract.size):
            found.append(f"{port} is listed on the {edge} side, the abstract has it on the {side(box, abstract.size)}")
    missing = sorted(set(expected) - seen)
    if missing:
        found.append(f"{len(missing)} lane pins of the abstract are not listed: {', '.join(missing[:5])}")
    if keys != sorted(keys):
        first = next(index for index, (key, other) in enumerate(zip(keys, sorted(keys))) if key != other)
        found.append(f"rows are not in lane order from row {first + 1} ({keys[first][3]})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("lef")
    args = parser.parse_args()
    try:
        rows = read_table(args.table)
        abstract = lef_abstract.read(args.lef)
    except lef_abstract.CannotRun as error:
        print(f"check_lane_pins: cannot run: {error}")
        return 2
    except Exception as error:
        print(f"check_lane_pins: cannot run: unreadable input ({type(error).__name__}: {error})")
        return 2

    found = faults(rows, abstract)
    for fault in found[:20]:
        print(f"check_lane_pins: FAIL: {fault}")
    if len(found) > 20:
        print(f"check_lane_pins: FAIL: {len(found) - 20} more faults")
    print(f"check_lane_pins: {len(rows)} rows against the abstract: {'FAIL' if found else 'PASS'}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
