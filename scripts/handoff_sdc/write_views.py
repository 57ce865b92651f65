#!/usr/bin/env python3
"""Standalone SDC of each sign-off mode, with the sign-off helper's results written out."""
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
GENERATOR = "scripts/handoff_sdc/write_views.py"
TOP = "kluang_xce"


def fail(message):
    print(f"write_views: FAIL {message}")
    sys.exit(1)


def tcl_word(text):
    return '"' + re.sub(r'([\\"\[\]$])', r"\\\1", " ".join(str(text).split())) + '"'


def tcl_list(items):
    return "[list " + " ".join(tcl_word(item) for item in items) + "]"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_config(path, seen=()):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    entries = {"mode": list(config.get("mode", [])), "crossing": list(config.get("crossing", []))}
    # includes name files from the project's root, as signoff reads them
    for name in config.get("include", []):
        included = (ROOT / name).resolve()
        if included in seen:
            fail(f"{path}: include {name} loops")
        for key, values in load_config(included, seen + (included,)).items():
            entries[key] += values
    return entries


def read_config(path):
    entries = load_config(Path(path).resolve())
    modes = {}
    for entry in entries["mode"]:
        if "name" not in entry or not entry.get("sdc"):
            fail(f"{path}: a [[mode]] without a name or SDC")
        modes[entry["name"]] = entry["sdc"]
    if not modes:
        fail(f"{path}: no [[mode]] in it or its includes")
    crossings = entries["crossing"]
    for number, entry in enumerate(crossings, 1):
        if not str(entry.get("reason", "")).strip():
            fail(f"{path}: [[crossing]] {number} (from {', '.join(entry.get('from', []))}) has no reason")
    return modes, crossings


# Exact text that must never reach a hand-off view.
def audit(mode, lines):
    problems = []
    for number, line in enumerate(lines, 1):
        code = "" if line.lstrip().startswith("#") else re.split(r";\s*#", line)[0]
        if re.search(r"\bsource\b", code):
            problems.append(f"line {number} sources a file")
        if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival::", code):
            problems.append(f"line {number} calls the helper")
        if re.search(r"(^|[\s\"{\[])/(opt|work|var|home|tmp|usr|root)/", line):
            problems.append(f"line {number} holds an absolute path")
        if re.search(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b", line):
            problems.append(f"line {number} holds a date or time")
        if "$" in re.sub(r"\{[^{}]*\}", "{}", code):
            problems.append(f"line {number} holds a Tcl variable")
    for problem in problems:
        print(f"write_views: {mode}: {problem}")
    return not problems


def write_mode(mode, sdc_files, crossings, args, netlist_hash):
    work = args.work / mode
    work.mkdir(parents=True, exist_ok=True)
    entries = [entry for entry in crossings if mode in entry.get("modes", [mode])]
    crossing_file = work / "crossings.tcl"
    crossing_file.write_text("".join(
        "lappend ::crossings [list {} {} {} {}]\n".format(
            tcl_word(entry.get("scheme", "")), tcl_list(entry.get("from", [])),
            tcl_list(entry.get("to", [])), tcl_word(entry["reason"]))
        for entry in entries))
    body = work / "body.sdc"
    body.unlink(missing_ok=True)
    environment = dict(os.environ,
                       HANDOFF_MODE=mode,
                       HANDOFF_SDC=" ".join(str(ROOT / sdc) for sdc in sdc_files),
                       HANDOFF_HELPER=args.helper,
                       HANDOFF_ODB=str(args.odb),
                       HANDOFF_SPEF=str(args.spef),
                       HANDOFF_CROSSINGS=str(crossing_file),
                       HANDOFF_BODY=str(body))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = work / "flatten.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "flatten_sdc.tcl")]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return mode, None, f"openroad timed out after {args.timeout} s (log {log})"
    except OSError as error:
        return mode, None, f"cannot run openroad: {error}"
    messages = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith(("flatten_sdc:", "Error", "[ERROR"))]
    if result.returncode != 0 or not body.exists():
        return mode, None, "; ".join(messages[-3:]) or f"openroad exited {result.returncode} (log {log})"
    sources = ", ".join(str(sdc) for sdc in sdc_files)
    header = [
        f"# {TOP} {mode} mode, written by {GENERATOR} from {sources}",
        f"# on the layout whose netlist {args.netlist.name} has sha256 {netlist_hash}",
        "# Units: time in ps, capacitance in fF, as in the ASAP7 libraries.",
        "# Sign-off also enables recovery, removal and clock-gating checks in the timer.",
        "",
    ]
    return mode, header + body.read_text().splitlines(), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", type=Path, required=True, help="final layout (6_final.odb)")
    parser.add_argument("--spef", type=Path, required=True, help="its parasitics (6_final.spef)")
    parser.add_argument("--netlist", type=Path, required=True,
                        help="its netlist (6_final.v), whose hash the views name: a rebuild of the same "
                             "layout gives the same netlist, while the database's bytes differ")
    parser.add_argument("--out", type=Path, required=True, help="folder for TOP_MODE.sdc")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff" / f"{TOP}.toml")
    parser.add_argument("--modes", nargs="+", help="default: every [[mode]] of the configuration")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE for MODE in place of the configuration's SDC")
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.odb, args.spef, args.netlist, args.config):
        if not path.is_file():
            fail(f"missing input {path}")
    args.odb = args.odb.resolve()
    args.spef = args.spef.resolve()
    args.work = args.work.resolve()
    modes, crossings = read_config(args.config)
    for override in args.sdc:
        mode, _, file = override.partition("=")
        if not file:
            fail(f"--sdc {override}: give MODE=FILE")
        modes[mode] = [str(Path(file).resolve())]
    chosen = args.modes or list(modes)
    for mode in chosen:
        if mode not in modes:
            fail(f"no mode {mode} in {args.config}")
    netlist_hash = sha256(args.netlist)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        for mode, lines, error in pool.map(lambda mode: write_mode(mode, modes[mode], crossings, args, netlist_hash), chosen):
            if error:
                print(f"write_views: {mode}: {error}")
            results[mode] = (lines, error)
    if any(error for _, error in results.values()):
        fail("no views written")
    if not all(audit(mode, lines) for mode, (lines, _) in results.items()):
        fail("no views written")

    args.out.mkdir(parents=True, exist_ok=True)
    for mode, (lines, _) in results.items():
        target = args.out / f"{TOP}_{mode}.sdc"
        temporary = target.with_suffix(".sdc.new")
        temporary.write_text("\n".join(lines) + "\n")
        temporary.replace(target)
        print(f"write_views: {target} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
