#!/usr/bin/env python3
# ============================================================================
# sources.py   Patched copy of the RTL and bench for the change
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)), ROOT)
PATCHES = ["rtl.patch", "tb.patch", "model.patch"]


def main():
    parser = argparse.ArgumentParser(
        description="Copy rtl/, tb/ and model/ into a folder of the build, apply the "
                    "change's patches there and write its design file.")
    parser.add_argument("--out", required=True, help="folder for the patched copy, under the project")
    arguments = parser.parse_args()

    out = os.path.relpath(os.path.abspath(arguments.out), ROOT)
    if out.startswith(".."):
        print(f"sources: FAIL, {arguments.out} is outside the project")
        return 1
    target = os.path.join(ROOT, out)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(target, folder))

    for name in PATCHES:
        patch = os.path.join(ROOT, HERE, name)
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", patch],
                                cwd=target, capture_output=True, text=True)
        if result.returncode != 0:
            print(f"sources: FAIL, {name} does not apply\n{result.stdout}{result.stderr}")
            return 1
        print(f"sources: {name} applied")

    # The design file names the copy's RTL, bench and model. The vectors,
    # the specification and the flow stay the project's.
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(out, path) if path.startswith(("rtl/", "tb/", "model/")) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(os.path.join(target, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
