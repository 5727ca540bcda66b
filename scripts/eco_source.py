#!/usr/bin/env python3
"""Copy the sources, apply the ECO's patches to the copy and write the copy's design description."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["design.json", "rtl", "model", "tb", "tests/model", "tests/unit"]


def copy_sources(root, source):
    if source.exists():
        shutil.rmtree(source)
    for name in COPIED:
        origin = root / name
        if origin.is_dir():
            shutil.copytree(origin, source / name, ignore=shutil.ignore_patterns("__pycache__", "obj_dir", "*.pyc"))
        else:
            (source / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(origin, source / name)


def apply_patch(source, patch):
    # No fuzz: a patch that no longer fits the sources it was made from must stop the build.
    result = subprocess.run(
        ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source), "-i",
         str(patch.resolve())],
        capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco source: {patch} does not apply")


def prefixed(design, prefix):
    """The copy's design description with every path into the copy seen from the project's root."""

    # A path that the patches already point into the copy stays as it is.
    def inside(path):
        return path if path.startswith(f"{prefix}/") else f"{prefix}/{path}"

    design = dict(design)
    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    design["model"] = inside(design["model"])
    bench = dict(design["bench"])
    for key in ("files", "inc", "data"):
        bench[key] = [inside(path) for path in bench.get(key) or []]
    design["bench"] = bench
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the copy's design.json; sources go below src/")
    parser.add_argument("patches", type=Path, nargs="+", help="applied in this order")
    arguments = parser.parse_args()

    root = Path.cwd()
    source = arguments.out / "src"
    copy_sources(root, source)
    for patch in arguments.patches:
        apply_patch(source, patch)

    # the vectors come from the patched model
    subprocess.run([sys.executable, str(source / "model" / "make_cases.py"), "--out", str(source / "tests" / "cases")],
                   check=True)

    design = json.loads((source / "design.json").read_text())
    # Paths stay as given, so that a build folder that is a link is still named through the checkout.
    prefix = os.path.relpath(source, root) if source.is_absolute() else str(source)
    (arguments.out / "design.json").write_text(json.dumps(prefixed(design, str(prefix)), indent=2) + "\n")

    # synthesis reads the package first, as for release 1.0
    files = [path for path in prefixed(design, str(prefix))["files"]]
    package = [path for path in files if path.endswith("/fde_pkg.sv")]
    (arguments.out / "rtl_files.txt").write_text("\n".join(package + sorted(set(files) - set(package))) + "\n")
    print(f"eco source: {len(arguments.patches)} patches applied in {source}, {len(files)} RTL files")


if __name__ == "__main__":
    main()
