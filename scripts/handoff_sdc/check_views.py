#!/usr/bin/env python3
"""Times each hand-off SDC without the sign-off helper and compares its slack with sign-off's."""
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
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"check_views: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A hand-off view must read without the helper or any other file.
def helper_free(path):
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        code = "" if line.lstrip().startswith("#") else re.split(r";\s*#", line)[0]
        if re.search(r"\bsource\b", code):
            problems.append(f"{path.name}:{number}: sources a file")
        if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff", code):
            problems.append(f"{path.name}:{number}: names the sign-off helper")
    return problems


# Libraries and parasitics as sign-off's own session script lists them, moved to where its
# output folder is now.
def signoff_session(signoff_out, mode, corner):
    script = signoff_out / "timing" / mode / corner / "sta.tcl"
    if not script.is_file():
        fail(f"no sign-off timing script {script}")
    text = script.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    spef = re.search(r'^set ::so::spef "([^"]*)"', text, re.M)
    if not (here and libraries and spef):
        fail(f"cannot read the libraries, SPEF and folder in {script}")
    suffix = f"/timing/{mode}/{corner}"
    if not here.group(1).endswith(suffix):
        fail(f"{script}: unexpected session folder {here.group(1)}")
    original = here.group(1)[: -len(suffix)]

    def moved(path):
        return Path(str(signoff_out) + path[len(original):]) if path.startswith(original + "/") else Path(path)

    files = [moved(path) for path in re.findall(r'"([^"]+)"', libraries.group(1))]
    spef_file = moved(spef.group(1)) if spef.group(1) else None
    for path in files + [spef_file]:
        if path is None or not path.is_file():
            fail(f"{script}: missing {path}")
    return files, spef_file


def signoff_endpoints(signoff_out, mode, corner):
    facts = signoff_out / "timing" / mode / corner / "sta.tsv"
    if not facts.is_file():
        fail(f"no sign-off slack list {facts}")
    endpoints = {}
    ended = False
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{facts}: cannot read '{line[:120]}'")
            key = (fields[1], fields[2], fields[5])
            endpoints[key] = min(float(fields[4]), endpoints.get(key, float("inf")))
        ended = ended or fields[0] == "end"
    if not ended or not endpoints:
        fail(f"{facts} is cut short or lists no endpoint")
    return endpoints


def read_result(path):
    worst, endpoints, unannotated, ended = {}, {}, None, False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            key = (fields[1], fields[2], fields[4])
            endpoints[key] = min(float(fields[3]), endpoints.get(key, float("inf")))
        elif fields[0] == "unannotated":
            unannotated = int(fields[1])
        elif fields[0] == "end":
            ended = True
        else:
            raise ValueError(f"cannot read '{line[:120]}'")
    if not ended or set(worst) != {"max", "min"}:
        raise ValueError("cut short")
    return worst, endpoints, unannotated


def time_view(mode, corner, sdc, args):
    work = args.work / f"{mode}_{corner}"
    work.mkdir(parents=True, exist_ok=True)
    libraries, spef = signoff_session(args.signoff_out, mode, corner)
    liberty_list = work / "liberty.txt"
    liberty_list.write_text("".join(f"{path}\n" for path in libraries))
    result = work / "slack.tsv"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, HANDOFF_LIBERTY=str(liberty_list), HANDOFF_ODB=str(args.odb),
                       HANDOFF_SPEF=str(spef), HANDOFF_SDC=str(sdc), HANDOFF_RESULT=str(result))
    log = work / "slack.log"
    command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(HERE / "view_slack.tcl")]
    try:
        with open(log, "w") as stream:
            status = subprocess.run(command, cwd=work, env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out after {args.timeout} s (log {log})"
    except OSError as error:
        return None, f"cannot run openroad: {error}"
    problems = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith(("view_slack:", "Error", "[ERROR")) or "[WARNING" in line]
    if status != 0 or not result.is_file():
        return None, "; ".join(problems[-3:]) or f"openroad exited {status} (log {log})"
    try:
        return (read_result(result), problems), None
    except ValueError as error:
        return None, f"{result}: {error}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, help="folder with TOP_MODE.sdc for every mode")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="check FILE as MODE's view (in place of --views)")
    parser.add_argument("--signoff-out", type=Path, required=True, help="sign-off output folder")
    parser.add_argument("--odb", type=Path, required=True, help="the final layout sign-off timed")
    parser.add_argument("--work", type=Path, required=True, help="folder for logs")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.signoff_out = args.signoff_out.resolve()
    args.odb = args.odb.resolve()
    args.work = args.work.resolve()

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

    views = {}
    for override in args.sdc:
        mode, _, file = override.partition("=")
        if not file:
            fail(f"--sdc {override}: give MODE=FILE")
        views[mode] = Path(file).resolve()
    if not views:
        if not args.views:
            fail("give --views or --sdc")
        modes = sorted({name.split("_")[2] for name in figures if re.match(r"(setup|hold)_slack_\w+_(SS|TT|FF)_ns$", name)})
        if not modes:
            fail(f"{report_file} has no slack per mode and corner")
        views = {mode: (args.views / f"{TOP}_{mode}.sdc").resolve() for mode in modes}
    problems = []
    for mode, sdc in views.items():
        if not sdc.is_file():
            problems.append(f"no view {sdc} for mode {mode}")
        else:
            problems += helper_free(sdc)
    for problem in problems:
        print(f"check_views: {problem}")
    if problems:
        fail("views not timed")

    sessions = []
    for mode in views:
        corners = [corner for corner in CORNERS if f"setup_slack_{mode}_{corner}_ns" in figures]
        if "SS" not in corners or "FF" not in corners:
            fail(f"{report_file} has no setup slack of {mode} at SS and FF")
        sessions += [(mode, corner) for corner in corners]
    expected = {}
    for mode, corner in sessions:
        for check, side in (("setup", "max"), ("hold", "min")):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if name not in figures:
                fail(f"{report_file} has no {name}")
            expected[mode, corner, side] = figures[name]

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        timed = dict(zip(sessions, pool.map(lambda session: time_view(*session, views[session[0]], args), sessions)))

    failed = False
    rows = []
    for mode, corner in sessions:
        outcome, error = timed[mode, corner]
        if error:
            print(f"check_views: {mode} {corner}: {error}")
            failed = True
            continue
        (worst, endpoints, unannotated), warnings = outcome
        # On the layout it was written for, a view reads without a single warning.
        for warning in warnings:
            print(f"check_views: {mode} {corner}: {warning}")
            failed = True
        # Drivers of unloaded nets (unread ports, tie cells, clock tree dummy loads, unused SRAM
        # outputs) have no SPEF entry, so the count is shown and the slack comparison judges.
        print(f"check_views: {mode} {corner}: {unannotated} drivers without parasitics")
        for check, side in (("setup", "max"), ("hold", "min")):
            theirs = expected[mode, corner, side] * 1000
            ours = worst[side] * 1000
            difference = ours - theirs
            good = abs(difference) <= args.tolerance
            failed |= not good
            rows.append((mode, corner, check, theirs, ours, difference, "ok" if good else "FAIL"))

        reference = signoff_endpoints(args.signoff_out, mode, corner)
        missing = sorted(set(reference) - set(endpoints))
        extra = sorted(set(endpoints) - set(reference))
        apart = sorted(((abs(endpoints[key] - reference[key]) * 1000, key) for key in set(reference) & set(endpoints)),
                       reverse=True)
        widest = apart[0][0] if apart else 0.0
        off = [item for item in apart if item[0] > args.tolerance]
        print(f"check_views: {mode} {corner}: {len(reference)} sign-off endpoints, {len(missing)} untimed, "
              f"{len(extra)} more, {len(off)} off by more than {args.tolerance} ps (widest {widest:.3f} ps)")
        for key in missing[:5]:
            print(f"check_views: {mode} {corner}:   untimed {' '.join(key)}")
        for key in extra[:5]:
            print(f"check_views: {mode} {corner}:   not timed by sign-off {' '.join(key)}")
        for difference, key in off[:5]:
            print(f"check_views: {mode} {corner}:   {' '.join(key)} sign-off {reference[key] * 1000:.3f} ps, "
                  f"view {endpoints[key] * 1000:.3f} ps")
        failed |= bool(missing or extra or off)

    print("")
    print(f"{'mode':8} {'corner':6} {'check':6} {'sign-off ps':>12} {'view ps':>10} {'difference':>11}")
    for mode, corner, check, theirs, ours, difference, verdict in rows:
        print(f"{mode:8} {corner:6} {check:6} {theirs:12.3f} {ours:10.3f} {difference:11.3f}  {verdict}")
    print("")
    if failed:
        fail(f"the views do not reproduce sign-off's slack within {args.tolerance} ps")
    print(f"check_views: PASS, every mode and corner within {args.tolerance} ps of sign-off")


if __name__ == "__main__":
    main()
