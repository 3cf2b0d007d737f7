#!/usr/bin/env python3
"""Sign-off configuration of a metal-only ECO trial: eco_trial_config.py BLOCK ECO_DIR RTL_FILE..."""

import json
import os
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eco_trial_config.py BLOCK ECO_DIR RTL_FILE...")
    block, eco_dir, *changed = sys.argv[1:]
    base = f"signoff/{block}.toml"
    with open(base) as handle:
        text = handle.read()

    # the design description with the trial's RTL in place of the released files
    design_match = re.search(r'^design = "([^"]+)"$', text, re.M)
    if not design_match:
        sys.exit(f"{base}: no design line")
    with open(design_match.group(1)) as handle:
        design = json.load(handle)
    files = design["files"]
    for path in changed:
        released = "rtl/" + os.path.basename(path)
        if released not in files:
            sys.exit(f"{released} is not in {design_match.group(1)}")
        files[files.index(released)] = path
    design_path = os.path.join(eco_dir, "design.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=1)

    # The trial's layout stands in the ECO's folder, and its start is the
    # released layout, which it must keep but for metal.
    replacements = [
        (r'^design = "[^"]+"$', f'design = "{design_path}"'),
        (r'^def = "[^"]+"$', f'def = "{eco_dir}/final.def"'),
        (r'^gds = "[^"]+"$', f'gds = "{eco_dir}/final.gds"'),
    ]
    for pattern, value in replacements:
        text, count = re.subn(pattern, value, text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"{base}: no line matches {pattern}")
    text += f'''
[frozen]
start = "build/{block}/final.def"
keep = ["ports", "placement", "base_layers", "outline"]
'''
    config = os.path.join(eco_dir, f"{block}.toml")
    with open(config, "w") as handle:
        handle.write(f"# ECO trial on {block}, written by scripts/eco_trial_config.py\n" + text)
    print(config)


if __name__ == "__main__":
    main()
