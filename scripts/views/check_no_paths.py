#!/usr/bin/env python3
"""Fail when a hand-off view holds a build path.

  check_no_paths.py --path DIR [--path DIR ...] FILE...

Each FILE is read as bytes (the GDS too) and searched for every DIR as given and as
its real path (the checkout, the build folder). A view must not depend on where the
checkout or the build lies. Prints PASS, or FAIL with each file, path and line.
"""
import argparse
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--path", action="append", required=True, help="a folder that no view may name")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()
    needles = set()
    for path in args.path:
        for form in (os.path.abspath(path), os.path.realpath(path)):
            form = form.rstrip("/")
            if len(form) < 2:
                print(f"check_no_paths: FAIL: {path!r} is no folder to search for")
                sys.exit(1)
            needles.add(form.encode())
    problems = []
    for file in args.files:
        if not file.is_file():
            problems.append(f"{file}: missing")
            continue
        data = file.read_bytes()
        for needle in sorted(needles):
            at = data.find(needle)
            if at >= 0:
                line = data.count(b"\n", 0, at) + 1
                problems.append(f"{file.name}: holds {needle.decode()} (line {line})")
    for problem in problems:
        print(f"check_no_paths: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"check_no_paths: PASS: {len(args.files)} views hold none of {', '.join(sorted(n.decode() for n in needles))}")


if __name__ == "__main__":
    main()
