#!/usr/bin/env python3
"""Design description of a patched source copy: eco_design.py SOURCE_DIR > DESIGN.json

The copy's design.json names its files from the project's root, as the
released one does; here each RTL, model and bench file is named inside the
copy instead, so that the sign-off reads the patched sources.
"""

import json
import os
import sys

COPIED = ("rtl/", "model/", "tb/")


def inside(source_dir, path):
    if not path.startswith(COPIED):
        return path
    copied = os.path.join(source_dir, path)
    if not os.path.isfile(copied):
        sys.exit(f"eco_design: {copied} is missing")
    return copied


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.splitlines()[0])
    source_dir = sys.argv[1].rstrip("/")
    with open(os.path.join(source_dir, "design.json")) as handle:
        design = json.load(handle)
    design["files"] = [inside(source_dir, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [inside(source_dir, path) for path in bench["files"]]
    if design.get("model"):
        design["model"] = inside(source_dir, design["model"])
    moved = sum(path.startswith(source_dir) for path in design["files"] + bench["files"])
    if moved == 0:
        sys.exit(f"eco_design: no file of {source_dir}/design.json lies in the copy")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
