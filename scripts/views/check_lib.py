#!/usr/bin/env python3
"""Times each Liberty timing model in a minimal top and compares its port slack with the flat layout's."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
TOP = "kluang_xce"
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CHECKS = {"max": "setup", "min": "hold"}
PLATFORM_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef")


def fail(message):
    print(f"check_lib: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Libraries and parasitics as sign-off's own session script lists them, moved to where its
# output folder is now.
def signoff_session(signoff_out, mode, corner):
    script = signoff_out / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        raise RuntimeError(f"no sign-off timing script {script}")
    text = script.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"', text, re.M)
    if not (here and libraries and spef and spef.group(1)):
        raise RuntimeError(f"cannot read the libraries, SPEF and folder in {script}")
    suffix = f"/timing/{mode}/{corner}"
    if not here.group(1).endswith(suffix):
        raise RuntimeError(f"{script}: unexpected session folder {here.group(1)}")
    original = here.group(1)[: -len(suffix)]

    def moved(path):
        return Path(str(signoff_out) + path[len(original):]) if path.startswith(original + "/") else Path(path)

    files = [moved(path) for path in re.findall(r'"([^"]+)"', libraries.group(1))]
    spef_file = moved(spef.group(1))
    for path in files + [spef_file]:
        if not path.is_file():
            raise RuntimeError(f"{script}: missing {path}")
    return files, spef_file


# Sign-off's own slack list: the endpoints at output ports, and for every input port the
# endpoints whose worst path starts there.
def signoff_ports(signoff_out, mode, corner, inputs):
    facts = signoff_out / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        raise RuntimeError(f"no sign-off slack list {facts}")
    outputs, started, ended = {}, {}, False
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                raise RuntimeError(f"{facts}: cannot read '{line[:120]}'")
            side, slack, end, start = fields[1], float(fields[4]) * 1000, fields[5], fields[6]
            if fields[3] == "1":
                outputs[end, side] = min(slack, outputs.get((end, side), float("inf")))
            if start in inputs:
                started[start, side] = min(slack, started.get((start, side), float("inf")))
        ended = ended or fields[0] == "end"
    if not ended or not outputs:
        raise RuntimeError(f"{facts} is cut short or lists no output port")
    return outputs, started


def read_result(path):
    worst, references, ports, ended = {}, {}, {}, False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000
        elif fields[0] == "reference" and len(fields) == 4:
            references[fields[1]] = {"max": float(fields[2]), "min": float(fields[3])}
        elif fields[0] == "port" and len(fields) == 6 and fields[5] in ("bound", "check"):
            ports[fields[1], fields[3]] = (fields[2], float(fields[4]) * 1000, fields[5])
        elif fields[0] == "end":
            ended = True
        else:
            raise ValueError(f"cannot read '{line[:120]}'")
    if not ended or set(worst) != {"max", "min"}:
        raise ValueError("cut short")
    return worst, references, ports


# What the top needs from the Liberty file: its pins and buses, the latest clock tree path of
# each clock pin and the early derate for hold that the header gives.
def read_model(liberty, library):
    text = liberty.read_text()
    if not re.search(rf"^library \({re.escape(library)}\) \{{", text, re.M):
        raise ValueError(f"library name is not {library}")
    cells = re.findall(r'^\s*cell \("?(\w+)"?\) \{', text, re.M)
    if cells != [TOP]:
        raise ValueError(f"cells {' '.join(cells) or 'none'}, not {TOP} alone")
    derate = re.search(r"early cell delay derate of ([0-9.]+)", text)
    if not derate:
        raise ValueError("the header gives no early cell delay derate")
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for kind, name, direction in re.findall(r'^    (bus|pin)\("([^"]+)"\) \{\n(?:.*\n){0,2}?\s*direction : (\w+);',
                                            text, re.M):
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and name not in widths:
            raise ValueError(f"bus {name} has no type")
        ports.append((name, direction, widths.get(name) if kind == "bus" else None))
    if not any(direction == "output" for _, direction, _ in ports):
        raise ValueError("no output pin found")
    trees = {name: float(value) for name, value in re.findall(
        r'pin\("(\w+)"\) \{\n\s*direction : input;\n\s*clock : true;\n(?:.*\n)*?\s*timing_type : max_clock_tree_path;\n'
        r'\s*cell_rise\(scalar\) \{\n\s*values\("([-0-9.]+)"\);', text)}
    return ports, trees, float(derate.group(1))


def write_top(ports, path):
    lines = [f"// minimal top around the {TOP} timing model, written by scripts/views/check_lib.py",
             f"module {TOP}_top ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {TOP} u_block (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


REFERENCE = re.compile(r" -reference_pin \[get_pins (?:\{([^}]+)\}|([^\s\]{}]+))\]")
VALUE = re.compile(r" -(max|min) (-?[0-9.]+) ")
PORT_BOUND = re.compile(r"set_max_delay (-?[0-9.]+) -ignore_clock_latency -from (\[get_ports (?:\{([^}]+)\}|(\S+))\])$")
CLOCK_BOUND = re.compile(r"set_max_delay (-?[0-9.]+) -ignore_clock_latency -from (\[get_clocks [^]]+\]) -to \[get_clocks (\w+)\]$")
COPIED = ("create_clock", "set_clock_uncertainty", "set_driving_cell", "set_load", "set_max_delay", "set_false_path",
          "set_operating_conditions", "set_propagated_clock")


def view_references(view):
    return sorted({match.group(1) or match.group(2) for match in REFERENCE.finditer(view.read_text())})


# The view's constraints as they stand at the model's boundary, with the rules the top follows:
# - The reference pins are inside the model, so their clock arrival on the flat layout goes into
#   each budget, the late arrival into -max and the early one into -min, as the timer takes it.
# - The model's arcs carry the derates, so the instance is not derated again, except early by
#   the factor its header gives, which stands in for the early clock-to-output.
# - A port bound that ignores clock latency is taken down by the clock's latest tree path,
#   because the model counts its arcs from the clock pin.
# - A bound between clocks that ignores clock latency also ignores the reference pin of the
#   clock it ends on, which the budgets above now hold, so it is taken down by that pin's
#   late arrival.
# - Case analysis on internal pins is already in the model.
# - The view's driving cell and load stand at the top's ports, as in sign-off's timing.
def boundary_sdc(view, references, trees, derate, path):
    clocks, bounded = set(), set()
    text = view.read_text()
    referred = {clock: references[first or second]["max"] for clock, first, second in
                re.findall(r"set_output_delay -clock (\w+)" + REFERENCE.pattern, text)}
    lines = [f"# boundary constraints for the {TOP} timing model, written by scripts/views/check_lib.py",
             f"# from {view.name} (ps)"]
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split(" ", 1)[0]
        if not line.strip() or line.startswith("#"):
            continue
        bound = PORT_BOUND.match(line)
        crossing = CLOCK_BOUND.match(line)
        if bound:
            bounded.update((bound.group(3) or bound.group(4)).split())
            for clock, latency in sorted(trees.items()):
                lines.append(f"set_max_delay {float(bound.group(1)) - latency:.6f} -ignore_clock_latency "
                             f"-from {bound.group(2)} -to [get_clocks {clock}]")
        elif crossing and crossing.group(3) in referred:
            lines.append(f"set_max_delay {float(crossing.group(1)) - referred[crossing.group(3)]:.6f} "
                         f"-ignore_clock_latency -from {crossing.group(2)} -to [get_clocks {crossing.group(3)}]")
        elif command in COPIED:
            lines.append(line)
            clock = re.match(r"create_clock .*\[get_ports \{?(\w+)\}?\]$", line)
            if clock:
                clocks.add(clock.group(1))
        elif command == "set_case_analysis":
            if "[get_ports " in line:
                lines.append(line)
            elif "[get_pins " not in line:
                raise ValueError(f"{view.name}:{number}: cannot place '{line[:100]}'")
        elif command == "set_timing_derate":
            if "[" not in line:
                lines.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            pin = REFERENCE.search(line)
            value = VALUE.search(line)
            if not value:
                raise ValueError(f"{view.name}:{number}: no -max or -min value in '{line[:100]}'")
            if pin:
                side, budget = value.group(1), float(value.group(2))
                arrival = references[pin.group(1) or pin.group(2)][side]
                budget += arrival if command == "set_input_delay" else -arrival
                line = VALUE.sub(f" -{side} {budget:.6f} ", REFERENCE.sub("", line))
            lines.append(line)
        else:
            raise ValueError(f"{view.name}:{number}: cannot place '{line[:100]}'")
    if not clocks:
        raise ValueError(f"{view.name}: no clock")
    if bounded and not trees:
        raise ValueError("the model has no clock tree path")
    lines += [f"set_timing_derate -cell_delay -early {derate} [get_cells u_block]",
              "set_timing_derate -cell_delay -late 1.0 [get_cells u_block]",
              "set_timing_derate -cell_check -early 1.0 [get_cells u_block]",
              "set_timing_derate -cell_check -late 1.0 [get_cells u_block]"]
    path.write_text("\n".join(lines) + "\n")
    return bounded


def run_session(name, environment, work, args):
    result = work / f"{name}.tsv"
    result.unlink(missing_ok=True)
    log = work / f"{name}.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(HERE / "port_slack.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=work, env=dict(os.environ, LIB_RESULT=str(result), **environment),
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"{name}: openroad timed out after {args.timeout} s (log {log})")
    except OSError as error:
        raise RuntimeError(f"{name}: cannot run openroad: {error}")
    problems = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith(("port_slack:", "Error", "[ERROR")) or "[WARNING" in line]
    if status != 0 or not result.is_file():
        raise RuntimeError(f"{name}: " + ("; ".join(problems[-3:]) or f"openroad exited {status} (log {log})"))
    try:
        return read_result(result), problems
    except ValueError as error:
        raise RuntimeError(f"{result}: {error}")


def time_model(mode, corner, liberty, view, args):
    work = args.work / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    if not liberty.is_file():
        raise RuntimeError(f"no model {liberty}")
    try:
        ports, trees, derate = read_model(liberty, f"{TOP}_{mode}_{corner.lower()}")
    except ValueError as error:
        raise RuntimeError(f"{liberty}: {error}")

    # flat layout, with sign-off's libraries and parasitics
    libraries, spef = signoff_session(args.signoff_out, mode, corner)
    (work / "flat_liberty.txt").write_text("".join(f"{path}\n" for path in libraries))
    (work / "references.txt").write_text("".join(f"{pin}\n" for pin in view_references(view)))
    flat, flat_warnings = run_session("flat", {
        "LIB_LIBERTY": str(work / "flat_liberty.txt"), "LIB_ODB": str(args.odb), "LIB_SPEF": str(spef),
        "LIB_SDC": str(view), "LIB_REFERENCES": str(work / "references.txt")}, work, args)

    # top around the model; the ports' driving cell comes from the corner's own library
    buffers = [path for path in libraries if re.search(rf"INVBUF_RVT_{corner}_", path.name)]
    if len(buffers) != 1:
        raise RuntimeError(f"no single INVBUF RVT {corner} library in sign-off's list")
    write_top(ports, work / "top.v")
    try:
        bounded = boundary_sdc(view, flat[1], trees, derate, work / "boundary.sdc")
    except (ValueError, KeyError) as error:
        raise RuntimeError(f"boundary constraints: {error}")
    (work / "top_liberty.txt").write_text(f"{liberty}\n{buffers[0]}\n")
    top, top_warnings = run_session("top", {
        "LIB_LIBERTY": str(work / "top_liberty.txt"), "LIB_NETLIST": str(work / "top.v"), "LIB_TOP": f"{TOP}_top",
        "LIB_LEF": " ".join(str(path) for path in args.lefs), "LIB_SDC": str(work / "boundary.sdc")},
        work, args)
    return flat, top, bounded, derate, flat_warnings + top_warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", type=Path, help=f"folder with {TOP}_MODE_CORNER.lib")
    parser.add_argument("--liberty", action="append", default=[], metavar="MODE_CORNER=FILE",
                        help="check FILE as the model of MODE at CORNER (func_SS=...)")
    parser.add_argument("--sdc-views", type=Path, required=True, help=f"folder with {TOP}_MODE.sdc")
    parser.add_argument("--lef", type=Path, required=True, help=f"the LEF abstract of {TOP}")
    parser.add_argument("--signoff-out", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--odb", type=Path, required=True, help="the final layout sign-off timed")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=1, help="openroad sessions at a time")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.signoff_out = args.signoff_out.resolve()
    args.odb = args.odb.resolve()
    args.work = args.work.resolve()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    args.lefs = [platform / name for name in PLATFORM_LEFS] + [args.lef.resolve()]
    for lef in args.lefs:
        if not lef.is_file():
            fail(f"no LEF {lef}")

    report_file = args.signoff_out / "report.json"
    try:
        report = json.loads(report_file.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {report_file}: {error}")
    if not args.odb.is_file():
        fail(f"missing layout {args.odb}")
    # An ECO's report also lists its [frozen] start, so the layout that sign-off timed is
    # the copy in its own folder.
    timed = args.signoff_out / "layout" / "final.odb"
    if not timed.is_file():
        fail(f"no timed layout {timed}")
    digest = sha256(args.odb)
    if digest != sha256(timed):
        fail(f"{args.odb} is not the layout sign-off timed ({timed})")
    if digest not in [inputs[name] for name in inputs if name.endswith(".odb")]:
        fail(f"{report_file} does not list {args.odb} among its inputs")

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS.values():
                if f"{check}_slack_{mode}_{corner}_ns" not in figures:
                    fail(f"{report_file} has no {check}_slack_{mode}_{corner}_ns")
            if args.models:
                sessions[mode, corner] = (args.models / f"{TOP}_{mode}_{corner.lower()}.lib").resolve()
    for override in args.liberty:
        key, _, file = override.partition("=")
        mode, _, corner = key.partition("_")
        if mode not in MODES or corner not in CORNERS or not file:
            fail(f"--liberty {override}: give MODE_CORNER=FILE, as func_SS=model.lib")
        sessions[mode, corner] = Path(file).resolve()
    if not sessions:
        fail("give --models or --liberty")
    views = {mode: (args.sdc_views / f"{TOP}_{mode}.sdc").resolve() for mode, _ in sessions}
    for mode, view in views.items():
        if not view.is_file():
            fail(f"no SDC view {view} for mode {mode}")

    def run(session):
        try:
            return time_model(*session, sessions[session], views[session[0]], args), None
        except RuntimeError as error:
            return None, str(error)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = dict(zip(sessions, pool.map(run, sessions)))

    failed = False
    rows = []
    for mode, corner in sessions:
        label = f"{mode} {corner}"
        outcome, error = outcomes[mode, corner]
        if error:
            print(f"check_lib: {label}: {error}")
            failed = True
            continue
        (flat_worst, _, flat), (_, _, model), bounded, derate, warnings = outcome
        for warning in warnings:
            print(f"check_lib: {label}: {warning}")
            failed = True

        # the flat session against sign-off's worst slack, its output ports, and every path
        # it lists from an input port, which the port's worst slack can only undercut
        apart, widest = 0, 0.0
        for side, check in CHECKS.items():
            theirs = figures[f"{check}_slack_{mode}_{corner}_ns"] * 1000
            widest = max(widest, abs(flat_worst[side] - theirs))
            if abs(flat_worst[side] - theirs) > args.tolerance:
                print(f"check_lib: {label}: flat worst {check} slack {flat_worst[side]:.3f} ps, sign-off {theirs:.3f} ps")
                apart += 1
        try:
            outputs, started = signoff_ports(args.signoff_out, mode, corner, {port for port, _ in flat})
        except RuntimeError as error:
            print(f"check_lib: {label}: {error}")
            failed = True
            continue
        for (port, side), slack in outputs.items():
            ours = flat.get((port, side), (None, None))[1]
            if ours is not None:
                widest = max(widest, abs(ours - slack))
            if ours is None or abs(ours - slack) > args.tolerance:
                print(f"check_lib: {label}: output {port} {CHECKS[side]} sign-off {slack:.3f} ps, flat {ours}")
                apart += 1
        for (port, side), slack in started.items():
            ours = flat.get((port, side), (None, None))[1]
            if ours is None or ours > slack + args.tolerance:
                print(f"check_lib: {label}: input {port} {CHECKS[side]} sign-off path {slack:.3f} ps, flat {ours}")
                apart += 1
        print(f"check_lib: {label}: flat layout against sign-off: worst slack and {len(outputs)} output checks within "
              f"{widest:.3f} ps, {len(started)} input paths, {apart} apart by more than {args.tolerance} ps")
        failed |= apart > 0

        # model against flat, port by port. Output hold (early derate) and the bounds that
        # ignore clock latency are pessimistic at the top, because the model's arcs hold the
        # clock tree, so there only the optimism is held to the tolerance.
        missing = sorted(set(flat) - set(model))
        extra = sorted(set(model) - set(flat))
        for key in missing[:5]:
            print(f"check_lib: {label}:   {key[0]} {CHECKS[key[1]]} not timed through the model "
                  f"(flat {flat[key][1]:.3f} ps)")
        for key in extra[:5]:
            print(f"check_lib: {label}:   {key[0]} {CHECKS[key[1]]} timed through the model only "
                  f"({model[key][1]:.3f} ps)")
        off = 0
        for side, check in CHECKS.items():
            exact, one_sided = [], []
            for key in flat:
                if key not in model or key[1] != side:
                    continue
                item = (model[key][1] - flat[key][1], key[0])
                pessimistic = (side == "min" and flat[key][0] == "output") or flat[key][2] == "bound"
                (one_sided if pessimistic else exact).append(item)
            if not exact:
                print(f"check_lib: {label}: no port with {check} slack")
                failed = True
                continue
            bad = [item for item in exact if abs(item[0]) > args.tolerance]
            bad += [item for item in one_sided if item[0] > args.tolerance]
            for difference, port in sorted(bad, key=lambda item: -abs(item[0]))[:5]:
                print(f"check_lib: {label}:   {port} {check} flat {flat[port, side][1]:.3f} ps, "
                      f"model {model[port, side][1]:.3f} ps")
            off += len(bad)
            worst = max(exact, key=lambda item: abs(item[0]))
            optimism = max(one_sided) if one_sided else None
            pessimism = min(one_sided) if one_sided else None
            rows.append((mode, corner, check, len(exact), worst, len(one_sided), optimism, pessimism,
                         "ok" if not bad else "FAIL"))
        print(f"check_lib: {label}: {len(flat)} port checks on the flat layout, {len(missing)} not timed through "
              f"the model, {len(extra)} more, {off} off by more than {args.tolerance} ps "
              f"(early derate {derate}, {len(bounded)} reset and trigger inputs bounded without clock latency)")
        failed |= bool(missing or extra or off)

    print("")
    print(f"{'mode':8} {'corner':6} {'check':6} {'ports':>5} {'widest ps':>9}  {'at':20} "
          f"{'one-sided':>9} {'most optimistic':>15} {'most pessimistic':>16}")
    for mode, corner, check, count, worst, one_sided_count, optimism, pessimism, verdict in rows:
        high = f"{optimism[0]:15.3f}" if optimism else f"{'':15}"
        low = f"{pessimism[0]:16.3f}" if pessimism else f"{'':16}"
        print(f"{mode:8} {corner:6} {check:6} {count:5} {worst[0]:9.3f}  {worst[1]:20} {one_sided_count:9} {high} {low}"
              f"  {verdict}")
    print("")
    if failed:
        fail(f"the models do not reproduce the flat layout's port slack within {args.tolerance} ps")
    print(f"check_lib: PASS, every model's port slack within {args.tolerance} ps of the flat layout, and the flat "
          f"layout's within {args.tolerance} ps of sign-off's")


if __name__ == "__main__":
    main()
