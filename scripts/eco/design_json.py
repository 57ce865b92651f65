#!/usr/bin/env python3
"""The design description of the ECO's source copy: design.json with the RTL, bench
and model paths moved into the copy, whose patches change them.

  design_json.py DESIGN_JSON COPY_FOLDER OUT_JSON   (COPY_FOLDER relative to the checkout)
"""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("design_json: FAIL: usage: design_json.py DESIGN_JSON COPY_FOLDER OUT_JSON")
        sys.exit(1)
    source, copy, target = Path(sys.argv[1]), sys.argv[2].rstrip("/"), Path(sys.argv[3])
    if copy.startswith("/"):
        print(f"design_json: FAIL: {copy} must be relative to the checkout")
        sys.exit(1)
    design = json.loads(source.read_text())

    def moved(path):
        if not Path(copy, path).is_file():
            print(f"design_json: FAIL: {path} is not in {copy}")
            sys.exit(1)
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    target.write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {target} lists {len(design['files'])} RTL files from {copy}")


if __name__ == "__main__":
    main()
