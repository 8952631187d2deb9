#!/usr/bin/env python3
"""Writes the design file of an ECO's patched copy of the sources.

The copy holds rtl/, tb/ and constraints/ of the committed base under a
folder of build/, with the ECO's patches applied. Its design file is the
base's, with every source and bench file and include folder that lies in
the copy taken from there; the bench's data stays at the project's root.

    eco_design_file.py design.json build/eco/rev1/source > build/eco/rev1/source/design.json
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design_file.py DESIGN_JSON COPY_DIR")
    design_path, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(copy_dir, path)
        if not os.path.exists(copied):
            sys.exit(f"eco_design_file: {path} of {design_path} is not in the copy {copy_dir}")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    bench = design.get("bench")
    if bench:
        bench["files"] = [moved(path) for path in bench["files"]]
        bench["inc"] = [moved(path) for path in bench.get("inc") or []]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
