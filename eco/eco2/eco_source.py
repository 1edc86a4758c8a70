#!/usr/bin/env python3
"""Patched copy of the RTL and testbench for an ECO, and its design description.

usage: eco_source.py DESIGN_JSON OUT_DIR PATCH...

The copy of rtl/, tb/ and designs/ goes to OUT_DIR/src, each patch is applied there
with patch -p1, and OUT_DIR/design.json is the patched copy of the given description
with the RTL, bench and model paths moved into the copy.
"""
import json
import os
import shutil
import subprocess
import sys


def main():
    design_file, out_dir, patches = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not patches:
        sys.exit("eco_source: no patch given")
    source = os.path.join(out_dir, "src")
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for folder in ("rtl", "tb", "designs"):
        shutil.copytree(folder, os.path.join(source, folder))
    for patch in patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", source],
                                    stdin=text, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_source: {patch} does not apply cleanly\n{result.stderr}")

    with open(os.path.join(source, design_file)) as text:
        design = json.load(text)
    moved = lambda path: os.path.join(source, path)
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for path in design["files"] + design["bench"]["files"]:
        if not os.path.exists(path):
            sys.exit(f"eco_source: {path} is missing from the copy")
    with open(os.path.join(out_dir, "design.json"), "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    print(f"eco source: {len(patches)} patches applied in {source}")


if __name__ == "__main__":
    main()
