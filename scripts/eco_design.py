#!/usr/bin/env python3
"""Generates the design file of a release built by ECO patches on the frozen sources.

    python3 scripts/eco_design.py COPY_DIR --add FILE.. [--sources LIST]

COPY_DIR holds the patched copies of rtl/ and of the bench. The design file written
there is design.json with each RTL and bench path that has a copy moved to it, and
the added files after the frozen ones. --sources writes the RTL list for synthesis.
Every path stays relative to the project root.
"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def moved(names, copy_dir):
    paths = []
    for name in names:
        copy = copy_dir / name
        if not (ROOT / copy).is_file():
            sys.exit(f"no copy of {name} in {copy_dir}")
        paths.append(copy.as_posix())
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("copy_dir", type=Path, help="folder of the patched copies, relative to the project root")
    parser.add_argument("--add", nargs="+", default=[], help="new RTL files, as copied into COPY_DIR")
    parser.add_argument("--sources", type=Path, help="file list of the RTL, one path a line")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    design["files"] = moved(design["files"], args.copy_dir)
    for name in args.add:
        path = Path(name)
        if not (ROOT / path).is_file():
            sys.exit(f"no file {name}")
        if path.as_posix() in design["files"]:
            sys.exit(f"{name} is in the design already")
        design["files"].append(path.as_posix())
    design["bench"]["files"] = moved(design["bench"]["files"], args.copy_dir)

    (ROOT / args.copy_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    if args.sources:
        (ROOT / args.sources).write_text("\n".join(design["files"]) + "\n")


if __name__ == "__main__":
    main()
