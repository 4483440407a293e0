#!/usr/bin/env python3
"""Decides from content, not dates, whether a build stage must run, and stamps it once it has.

    python3 scripts/stage_stamp.py current NAME [--inputs FILE..] [--after STAGE..] [--settings TEXT]
                                               [--outputs FILE..] [--dir STAMPS]
    python3 scripts/stage_stamp.py done NAME (the same options)

`current` exits 0 when the stamp STAMPS/NAME holds the stage's signature and every output still has the digest
that the stamp recorded, and 1 with the reason otherwise. `done` writes the stamp after the stage succeeded. The
signature covers the stage name, the settings, the path and content of every input, and the whole stamp of each
stage it follows. Because the stamp holds the outputs' digests, a stage rerun that gives other results reruns the
stages after it, and an output changed or cut short outside the stage reruns the stage itself.
"""

import argparse
import hashlib
import os
import sys
from pathlib import Path


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 22):
            hash.update(block)
    return hash.hexdigest()


def project_path(name):
    path = os.path.normpath(name)
    if os.path.isabs(path):
        relative = os.path.relpath(path)
        if not relative.startswith(".."):
            path = relative
    return path


def header(args):
    lines = [f"stage {args.name}", f"settings {' '.join(args.settings.split())}"]
    for path in sorted({project_path(name) for name in args.inputs}):
        lines.append(f"input {path} {digest(path) if os.path.isfile(path) else 'missing'}")
    for stage in args.after:
        stamp = args.dir / stage
        value = hashlib.sha256(stamp.read_bytes()).hexdigest() if stamp.is_file() else "missing"
        lines.append(f"after {stage} {value}")
    return lines


def changes(old, new):
    """Names of the inputs and earlier stages that differ between two headers, and the settings if they do."""
    def entries(lines):
        return dict(line.rsplit(" ", 1) for line in lines if line.startswith(("input ", "after ")))

    old_entries, new_entries = entries(old), entries(new)
    keys = list(new_entries) + [key for key in old_entries if key not in new_entries]
    names = [key.split(" ", 1)[1] for key in keys if old_entries.get(key) != new_entries.get(key)]
    if [line for line in old if line.startswith("settings")] != [line for line in new if line.startswith("settings")]:
        names.append("settings")
    return names


def current(args):
    stamp = args.dir / args.name
    if not stamp.is_file():
        return "no stamp"
    lines = stamp.read_text().splitlines()
    old = [line for line in lines if not line.startswith("output ")]
    new = header(args)
    if old != new:
        changed = changes(old, new)
        shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
        return f"changed: {shown or 'input list'}"
    missing = [name for name in args.outputs if not os.path.isfile(name)]
    if missing:
        return f"no {project_path(missing[0])}"

    # A stamp written before an output joined the list holds no digest for it, so the stage runs again.
    recorded = {}
    for line in lines:
        if line.startswith("output "):
            path, _, value = line[len("output "):].rpartition(" ")
            recorded[path] = value
    for name in args.outputs:
        path = project_path(name)
        if path not in recorded:
            return f"no digest of {path} in the stamp"
        if digest(name) != recorded[path]:
            return f"changed output {path}"
    return None


def done(args):
    lines = header(args)
    missing = [line.split()[1] for line in lines if line.startswith("input ") and line.endswith(" missing")]
    missing += [project_path(name) for name in args.outputs if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{args.name}: no stamp, missing {', '.join(missing)}")
    lines += [f"output {project_path(name)} {digest(name)}" for name in args.outputs]
    args.dir.mkdir(parents=True, exist_ok=True)
    partial = args.dir / f".{args.name}.part"
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(args.dir / args.name)
    print(f"{args.name}: stamped")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["current", "done"])
    parser.add_argument("name", help="stage name, also the stamp's file name")
    parser.add_argument("--inputs", nargs="*", default=[], help="files whose content the stage reads")
    parser.add_argument("--after", nargs="*", default=[], help="stages whose results the stage reads")
    parser.add_argument("--settings", default="", help="values that change the stage's results")
    parser.add_argument("--outputs", nargs="*", default=[], help="main results of the stage")
    parser.add_argument("--dir", type=Path, default=Path("build/stamps"), help="folder of the stamps")
    args = parser.parse_args()

    if args.command == "done":
        done(args)
        return
    reason = current(args)
    if reason:
        print(f"{args.name}: runs, {reason}")
        sys.exit(1)
    print(f"{args.name}: up to date")


if __name__ == "__main__":
    main()
