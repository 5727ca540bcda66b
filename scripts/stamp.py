#!/usr/bin/env python3
"""Rewrite a make stamp only when the content of its inputs or its settings change."""

import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path


def short_path(path):
    # Paths inside the checkout are kept relative, so that a checkout elsewhere keeps its stamps.
    absolute = os.path.abspath(path)
    if absolute.startswith(os.getcwd() + os.sep):
        return os.path.relpath(absolute)
    return absolute


def file_digest(path):
    with open(path, "rb") as handle:
        return hashlib.file_digest(handle, "sha256").hexdigest()


def input_lines(paths):
    """Digest lines of the inputs, with one for each file below a folder, and the inputs that are missing."""
    lines = []
    missing = []
    for path in paths:
        if os.path.isdir(path):
            files = sorted(str(file) for file in Path(path).rglob("*") if file.is_file())
        else:
            files = [path]
        for file in files:
            if os.path.isfile(file):
                lines.append(f"{file_digest(file)}  {short_path(file)}")
            else:
                missing.append(short_path(file))
    return lines, missing


def stamp_text(targets, settings, lines):
    head = [f"target {short_path(target)}" for target in targets]
    head.append("settings " + " ".join(settings.split()))
    return "\n".join(head + lines) + "\n"


def differences(old, new):
    """Names of the inputs and settings in which two stamps differ."""
    old_lines = set(old.splitlines())
    new_lines = set(new.splitlines())
    names = []
    for line in sorted(old_lines ^ new_lines):
        if line.startswith("settings "):
            name = "settings"
        elif line.startswith("target "):
            name = "targets"
        else:
            name = line.split("  ", 1)[1]
        if name not in names:
            names.append(name)
    return names


def read_text(path):
    try:
        return Path(path).read_text()
    except FileNotFoundError:
        return None


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    partial.write_text(text)
    os.replace(partial, path)


def pending_inputs(folder, paths):
    """Inputs that a dry run has still to make: a stamp in the folder names them as its target and is newer."""
    wanted = {short_path(path) for path in paths if os.path.isfile(path)}
    pending = []
    for stamp in sorted(folder.glob("*")):
        if stamp.suffix == ".partial" or not stamp.is_file():
            continue
        for line in stamp.read_text().splitlines():
            if not line.startswith("target "):
                continue
            target = line.split(" ", 1)[1]
            if target in wanted and stamp.stat().st_mtime_ns > os.stat(target).st_mtime_ns:
                pending.append(target)
    return pending


def listed(names):
    if len(names) > 3:
        return ", ".join(names[:3]) + f" and {len(names) - 3} more"
    return ", ".join(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="stamp file")
    parser.add_argument("inputs", nargs="*", help="files or folders whose content counts")
    parser.add_argument("--text", default="", help="settings that shape the result")
    parser.add_argument("--target", action="append", default=[], help="file that the stamp guards")
    parser.add_argument("--dry-run", type=Path, metavar="FOLDER",
                        help="make -n: compare with the stamp of the same name in FOLDER and leave it alone")
    args = parser.parse_intermixed_args()
    name = args.out.name

    lines, missing = input_lines(args.inputs)
    new = stamp_text(args.target, args.text, lines)

    if args.dry_run is None:
        if missing:
            sys.exit(f"{name}: missing input {listed(missing)}")
        old = read_text(args.out)
        if old == new:
            return
        print(f"{name}: " + (f"changed {listed(differences(old, new))}" if old else "first run"))
        write_text(args.out, new)
        return

    # The dry run's stamp is new wherever the real run would change its stamp or an earlier stage
    # runs first; otherwise it is a copy of the real stamp with its date.
    real = args.dry_run / name
    old = read_text(real)
    reasons = []
    after = missing + pending_inputs(args.out.parent, args.inputs)
    if after:
        reasons.append(f"after {listed(after)}")
    if old is None:
        reasons.append("first run")
    elif old != new:
        reasons.append(f"changed {listed(differences(old, new))}")
    if not reasons:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(real, args.out)
        return
    print(f"{name}: would run, " + ", ".join(reasons))
    write_text(args.out, new)


if __name__ == "__main__":
    main()
