#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_x.py          File lists of the reset X testbenches
# ------------------------------------------------------------------

import argparse
import json
import os
import sys
from pathlib import Path

# Keep the script folder free of a bytecode cache
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import REPO, cell_models  # noqa: E402

FOLDERS = {
    "sre_lane": ["common", "lane"],
    "sre_norm": ["common", "norm"],
    "sre_top": ["common", "lane", "norm", "top"],
}
PARTITIONS = ["sre_lane", "sre_norm"]


def fail(message):
    print(f"reset_x.py: {message}", file=sys.stderr)
    sys.exit(1)


def rtl_files(level):
    design = json.loads((REPO / "design.json").read_text())
    files = [REPO / name for name in design["files"]
             if name.split("/")[1] in FOLDERS[level] or name.startswith("rtl/macro/")]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"missing RTL: {' '.join(missing)}")
    # The clock gate wrapper instantiates the cell, whose model comes from the testbenches
    return [REPO / "tb/models/ICGx1_ASAP7_75t_R.sv"] + files


def gate_files(level, netlists, flow_home, library):
    levels = [level] + (PARTITIONS if level == "sre_top" else [])
    files = [REPO / "rtl/common/sre_pkg.sv"] + cell_models(flow_home, library)
    for name in levels:
        netlist = Path(netlists) / name / "netlist.v"
        if not netlist.is_file():
            fail(f"{netlist} is missing")
        files.append(netlist.resolve())
    return files


def main():
    parser = argparse.ArgumentParser(description="File list of a reset X run")
    parser.add_argument("level", choices=sorted(FOLDERS))
    parser.add_argument("view", choices=["rtl", "gate"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlists", help="folder holding LEVEL/netlist.v, for the gate view")
    parser.add_argument("--cells", help="folder of the LVT and SLVT cell models, for the gate view")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    if args.view == "rtl":
        files = rtl_files(args.level)
    else:
        if not args.netlists or not args.cells:
            fail("the gate view needs --netlists and --cells")
        files = gate_files(args.level, args.netlists, args.flow_home, args.cells)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "files.f", "w") as listing:
        listing.write(f"+incdir+{REPO / 'tb/reset'}\n")
        for path in files + [REPO / f"tb/reset/{args.level}_reset_tb.sv"]:
            listing.write(f"{path}\n")
    print(f"reset_x.py: {args.level} {args.view}, {len(files)} files")


if __name__ == "__main__":
    main()
