"""Reader for the block abstract that write_abstract_lef writes: pins, their shapes, obstructions."""
import re


class CannotRun(Exception):
    pass


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = {}


# statements the abstract may hold outside shapes, with the words they take
SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY",
           "SITE", "DIRECTION", "SHAPE", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAMODEL", "PROPERTY", "MUSTJOIN", "NAMESCASESENSITIVE"}


def read(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    abstract = Abstract()
    blocks = []
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"
        if words == ["END", "LIBRARY"]:
            continue
        if keyword == "END":
            if not blocks:
                raise CannotRun(f"{where}: END without a block")
            closed = blocks.pop()
            if closed == "PIN":
                pin = None
            if closed in ("PORT", "OBS"):
                layer = None
            continue
        if keyword in ("UNITS", "PORT", "OBS", "PROPERTYDEFINITIONS"):
            blocks.append(keyword)
            if keyword == "PORT" and pin is None:
                raise CannotRun(f"{where}: PORT outside a pin")
            continue
        if keyword == "MACRO":
            if abstract.name is not None:
                raise CannotRun(f"{where}: a second MACRO")
            abstract.name = words[1]
            blocks.append("MACRO")
            continue
        if keyword == "PIN":
            pin = abstract.pins.setdefault(words[1], {"use": "SIGNAL", "direction": None, "shapes": []})
            blocks.append("PIN")
            continue
        if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            abstract.size = (float(words[1]), float(words[3]))
            continue
        if keyword == "USE" and pin is not None:
            pin["use"] = words[1]
            continue
        if keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
            continue
        if keyword == "LAYER" and blocks and blocks[-1] in ("PORT", "OBS"):
            layer = words[1]
            if blocks[-1] == "OBS":
                abstract.obstructions.setdefault(layer, [])
            continue
        if keyword == "RECT" and layer is not None:
            try:
                box = tuple(float(word) for word in words[1:5])
            except ValueError:
                raise CannotRun(f"{where}: unparsed rectangle: {line}")
            if len(words) != 5:
                raise CannotRun(f"{where}: unparsed rectangle: {line}")
            if blocks[-1] == "PORT":
                pin["shapes"].append((layer, box))
            else:
                abstract.obstructions[layer].append(box)
            continue
        if keyword in SKIPPED or (blocks and blocks[-1] in ("UNITS", "PROPERTYDEFINITIONS")):
            continue
        raise CannotRun(f"{where}: unparsed line: {line}")
    if blocks:
        raise CannotRun(f"{path}: ends inside {blocks[-1]}")
    if abstract.name is None or abstract.size is None:
        raise CannotRun(f"{path}: no MACRO with a SIZE")
    return abstract


def ports(path, top):
    """Bit-level ports of module top in a structural Verilog netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRun(f"{path} has no module {top}")
    found = {}
    for direction, high, low, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", match.group(1)):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    found[f"{name}[{bit}]"] = direction
            else:
                found[name] = direction
    if not found:
        raise CannotRun(f"module {top} in {path} declares no port")
    return found
