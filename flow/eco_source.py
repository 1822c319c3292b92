#!/usr/bin/env python3
# ============================================================================
# eco_source.py
# Patched copy of the sources for a metal-only change
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("paths", nargs="+", help="files and folders of the project to copy")
    arguments = parser.parse_args()

    # Fresh copy, so that a patch never applies twice
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    for path in arguments.paths:
        target = os.path.join(arguments.out, path)
        if os.path.isdir(path):
            shutil.copytree(path, target)
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(path, target)

    # Every hunk must apply exactly
    with open(arguments.patch) as handle:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                                 "-d", arguments.out], stdin=handle, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_source: {arguments.patch} does not apply")

    # Paths of the copy's design description count from the project root
    design_path = os.path.join(arguments.out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(arguments.out, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [os.path.join(arguments.out, path) for path in bench["files"]]
    bench["data"] = [os.path.join(arguments.out, path) for path in bench["data"]]
    cases = os.path.join(arguments.out, "tests", "cases", "")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    bench["inc"] = [os.path.join(arguments.out, path) for path in bench.get("inc", [])]
    design["inc"] = [os.path.join(arguments.out, path) for path in design.get("inc", [])]
    if design.get("model"):
        design["model"] = os.path.join(arguments.out, design["model"])
    if design.get("spec"):
        design["spec"] = os.path.join(arguments.out, design["spec"]) \
            if os.path.exists(os.path.join(arguments.out, design["spec"])) else design["spec"]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(design["files"]) + "\n")
    print(f"eco_source: {arguments.patch} applied to a copy in {arguments.out}")


if __name__ == "__main__":
    main()
