#!/usr/bin/env python3
"""Copy of the tile's sign-off configuration for one power run: tile_power_config.py OUT_DIR BENCH PERIOD_NS"""

import json
import os
import re
import sys

BASE = "signoff/dof_tile.toml"
FUNC_SDC = "constraints/dof_tile.func.sdc"


def replace_once(text, pattern, value, where):
    text, count = re.subn(pattern, value, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{where}: no line matches {pattern}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: tile_power_config.py OUT_DIR BENCH PERIOD_NS   (BENCH: own, or u_tileN for the replay of that instance)")
    out_dir, bench, period_text = sys.argv[1:]
    period = float(period_text)
    replay = re.fullmatch(r"u_tile([0-5])", bench)
    if bench != "own" and not replay:
        sys.exit(f"bench {bench}: give own or u_tile0 to u_tile5")
    os.makedirs(out_dir, exist_ok=True)

    with open(BASE) as handle:
        text = handle.read()
    design_match = re.search(r'^design = "([^"]+)"$', text, re.M)
    if not design_match:
        sys.exit(f"{BASE}: no design line")
    with open(design_match.group(1)) as handle:
        design = json.load(handle)

    # the core clock at the run's period, in the design and in mode func
    if len(design["clocks"]) != 1:
        sys.exit(f"{design_match.group(1)}: expected the one clock clk")
    design["clocks"][0]["period_ns"] = period
    design["clocks"][0]["target_ns"] = period
    with open(FUNC_SDC) as handle:
        sdc = handle.read()
    sdc = replace_once(sdc, r"^(create_clock -name clk -period )\S+", rf"\g<1>{period:g}", FUNC_SDC)
    sdc_path = os.path.join(out_dir, "dof_tile.func.sdc")
    with open(sdc_path, "w") as handle:
        handle.write(sdc)

    # The bench takes the first +period_ns that it is given, so the design's
    # own plusargs must carry the run's period too.
    if replay:
        design["bench"] = {"top": "dof_tile_replay_tb", "files": ["model/dof_model.sv", "tb/dof_tile_replay_tb.sv"],
                           "inc": [], "data": [], "seconds": 1,
                           "plusargs": [f"+tile={replay.group(1)} +period_ns={period:g}"]}
    else:
        design["bench"]["plusargs"] = [re.sub(r"\+period_ns=\S+", f"+period_ns={period:g}", entry)
                                       for entry in design["bench"]["plusargs"]]
    design_path = os.path.join(out_dir, "dof_tile.json")
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=1)

    text = replace_once(text, r'^design = "[^"]+"$', f'design = "{design_path}"', BASE)
    text = replace_once(text, rf'^sdc = \["{re.escape(FUNC_SDC)}"\]$', f'sdc = ["{sdc_path}"]', BASE)
    config = os.path.join(out_dir, "dof_tile.toml")
    with open(config, "w") as handle:
        handle.write(f"# power run of dof_tile ({bench}, {period:g} ns), written by scripts/tile_power_config.py\n" + text)
    print(config)


if __name__ == "__main__":
    main()
