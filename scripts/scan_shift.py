#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py       Scan shift testbench inputs of one level
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT_CELLS = "platforms/asap7/verilog/stdcell"
VTS = ("R", "L", "SL")

# Chains of the top that pass through a partition, as (first chain, instance, level)
TOP_PARTITIONS = [
    (8, "u_lane0", "sre_lane"),
    (16, "u_lane1", "sre_lane"),
    (24, "u_lane2", "sre_lane"),
    (32, "u_lane3", "sre_lane"),
    (40, "u_norm", "sre_norm"),
]
CHAINS_PER_LEVEL = 8


def fail(message):
    print(f"scan_shift.py: {message}", file=sys.stderr)
    sys.exit(1)


# ==================================================================
# Chain lists
# ==================================================================

def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) domain (\S+) length (\d+) ")
    for line in Path(path).read_text().splitlines():
        match = header.match(line)
        if match:
            number, domain, length = int(match[1]), match[2], int(match[3])
            if number != len(chains):
                fail(f"{path}: chain {number} out of order")
            chains.append({"domain": domain, "length": length, "flops": []})
        elif line.startswith("  ") and chains:
            # The layout writes Tcl-quoted names, so brackets carry a backslash
            chains[-1]["flops"].append(line.strip().replace("\\[", "[").replace("\\]", "]"))
        elif line.strip():
            fail(f"{path}: unexpected line '{line}'")
    if len(chains) != CHAINS_PER_LEVEL:
        fail(f"{path}: {len(chains)} chains, {CHAINS_PER_LEVEL} expected")
    for number, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {number} lists {len(chain['flops'])} flops "
                 f"against a length of {chain['length']}")
    return chains


# ==================================================================
# Netlist source
# ==================================================================

def choose_source(level, build, out):
    layout = Path(build) / level / "layout"
    chains = layout / "scan_chains.txt"
    if not chains.is_file():
        fail(f"{chains} is missing")
    final = layout / "final.v"
    place = layout / "place.odb"
    scan = layout / "scan.odb"

    # A placement older than the chain list belongs to an earlier scan run
    if final.is_file() and final.stat().st_mtime >= chains.stat().st_mtime:
        source = final
    elif place.is_file() and place.stat().st_mtime >= chains.stat().st_mtime:
        source = place
    elif scan.is_file() and scan.stat().st_mtime >= chains.stat().st_mtime:
        source = scan
    else:
        fail(f"no final.v, place.odb or scan.odb in {layout} as new as its chain list")

    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "source.odb"):
        (out / stale).unlink(missing_ok=True)

    # The layout may be rewritten meanwhile, so both files are copied
    # together and the copy is refused if either changed under it.
    before = [path.stat().st_mtime_ns for path in (chains, source)]
    shutil.copyfile(chains, out / "chains.txt")
    shutil.copyfile(source, out / ("netlist.v" if source.suffix == ".v" else "source.odb"))
    after = [path.stat().st_mtime_ns for path in (chains, source)]
    if before != after:
        fail(f"{layout} changed while it was copied, run again")
    read_chains(out / "chains.txt")
    (out / "source.txt").write_text(f"{source}\n")
    print(source.suffix.lstrip("."))


# ==================================================================
# Testbench inputs
# ==================================================================

def escaped(name):
    return f"\\{name} "


def write_bench(level, out, partition_dirs, flow_home, library):
    out = Path(out)
    netlist = out / "netlist.v"
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    text = netlist.read_text()
    if not re.search(rf"^module {level}\b", text, re.M):
        fail(f"{netlist} holds no module {level}")

    # Chain table: (scope, chain) for every scan port of the level
    own = read_chains(out / "chains.txt")
    table = [("", chain) for chain in own]
    sources = [netlist]
    if level == "sre_top":
        for first, instance, partition in TOP_PARTITIONS:
            part_dir = Path(partition_dirs[partition])
            if len(table) != first:
                fail(f"chain {first} of the top is not the first of {instance}")
            table += [(instance + ".", chain) for chain in read_chains(part_dir / "chains.txt")]
            if part_dir / "netlist.v" not in sources:
                sources.append(part_dir / "netlist.v")

    lengths = [chain["length"] for _, chain in table]
    flop_count = sum(lengths)
    with open(out / "scan_plan.svh", "w") as plan:
        plan.write(f"localparam string LEVEL   = \"{level}\";\n")
        plan.write(f"localparam int    CHAINS  = {len(table)};\n")
        plan.write(f"localparam int    LONGEST = {max(lengths)};\n")
        plan.write(f"localparam int    FLOPS   = {flop_count};\n")
        plan.write("localparam int    LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")

    clocks = ".clk(clk), .rst_n(rst_n)"
    if level == "sre_top":
        clocks += ", .axi_clk(axi_clk), .axi_rst_n(axi_rst_n)"
    with open(out / "scan_dut.svh", "w") as dut:
        dut.write(f"{level} dut ({clocks}, .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));\n\n")
        for number, (scope, chain) in enumerate(table):
            for position, flop in enumerate(chain["flops"]):
                dut.write(f"assign state[{number}][{position}] = dut.{scope}{escaped(flop)}.QN;\n")

    with open(out / "files.f", "w") as files:
        files.write(f"+incdir+{out.resolve()}\n")
        for model in cell_models(flow_home, library):
            files.write(f"{model}\n")
        for source in sources:
            files.write(f"{source.resolve()}\n")
        files.write(f"{REPO / 'tb/scan/scan_shift_tb.sv'}\n")
    print(f"scan_shift.py: {level}, {len(table)} chains, {flop_count} flops")


# ==================================================================
# Cell models of every threshold voltage
# ==================================================================

def cell_models(flow_home, library):
    cells = Path(flow_home) / KIT_CELLS
    models = []
    for model in sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")) + [cells / "empty.v"]:
        models.append(model)
        for vt in VTS[1:]:
            copy = (Path(library) / f"{model.stem}_{vt}.v").resolve()
            if not copy.is_file():
                fail(f"{copy} is missing")
            models.append(copy)
    models.append(REPO / "rtl/macro/fakeregfile_64x64.sv")
    return models


# The kit models the RVT cells alone, and the LVT and SLVT cells share
# their function, so each model file is copied under the other suffixes.
# The shared primitives are guarded by the kit's own ifdefs.
def write_cells(flow_home, out):
    cells = Path(flow_home) / KIT_CELLS
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    models = sorted(cells.glob("asap7sc7p5t_*_RVT_*.v")) + [cells / "empty.v"]
    if len(models) < 6:
        fail(f"kit cell models missing under {cells}")
    for model in models:
        text = model.read_text()
        for vt in VTS[1:]:
            (out / f"{model.stem}_{vt}.v").write_text(
                re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))


# ==================================================================
# Broken netlists for the negative test
# ==================================================================

def instance_pattern(name):
    return re.compile(r"(^\s*\S+\s+)" + re.escape(escaped(name)), re.M)


def mutate(netlist, chains_file, mode, out):
    text = Path(netlist).read_text()
    chain = read_chains(chains_file)[0]
    middle = chain["length"] // 2
    first, second = chain["flops"][middle], chain["flops"][middle + 1]

    if mode == "swap":
        # Exchange two neighbours' names: length and output stream stay, their states do not
        marker = "\\scan_shift_swap "
        text, count_first = instance_pattern(first).subn(lambda m: m[1] + marker, text)
        text, count_second = instance_pattern(second).subn(lambda m: m[1] + escaped(first), text)
        text = text.replace(marker, escaped(second))
        if count_first != 1 or count_second != 1:
            fail(f"{first} or {second} not found once in {netlist}")
    elif mode == "shorten":
        # Feed the next flop from this flop's scan input, leaving it off the chain
        match = re.search(re.escape(escaped(first)) + r"\s*\((.*?)\);", text, re.S)
        following = re.search(re.escape(escaped(second)) + r"\s*\((.*?)\);", text, re.S)
        if not match or not following:
            fail(f"{first} or {second} not found in {netlist}")
        scan_input = re.search(r"\.SI\(([^()]*)\)", match[1])[1]
        pins = re.sub(r"\.SI\([^()]*\)", f".SI({scan_input})", following[1])
        text = text[:following.start(1)] + pins + text[following.end(1):]
    else:
        fail(f"unknown mutation {mode}")
    Path(out).write_text(text)
    print(f"scan_shift.py: {mode} at chain 0 positions {middle} and {middle + 1} ({first}, {second})")


# ==================================================================
# Command line
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench inputs")
    commands = parser.add_subparsers(dest="command", required=True)

    source = commands.add_parser("source", help="choose the netlist source and copy the chain list")
    source.add_argument("level")
    source.add_argument("--build", default="build")
    source.add_argument("--out", required=True)

    bench = commands.add_parser("bench", help="write the chain plan, the design instance and the file list")
    bench.add_argument("level")
    bench.add_argument("--out", required=True)
    bench.add_argument("--partition", action="append", default=[], metavar="LEVEL=DIR")
    bench.add_argument("--cells", required=True, help="folder of the LVT and SLVT cell models")
    bench.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    cells = commands.add_parser("cells", help="write the LVT and SLVT copies of the kit's cell models")
    cells.add_argument("--out", required=True)
    cells.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    broken = commands.add_parser("mutate", help="write a netlist with a broken chain")
    broken.add_argument("mode", choices=["swap", "shorten"])
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "source":
        choose_source(args.level, args.build, args.out)
    elif args.command == "bench":
        partitions = dict(item.split("=", 1) for item in args.partition)
        if args.level == "sre_top":
            for _, _, level in TOP_PARTITIONS:
                if level not in partitions:
                    fail(f"the top needs --partition {level}=DIR")
        write_bench(args.level, args.out, partitions, args.flow_home, args.cells)
    elif args.command == "cells":
        write_cells(args.flow_home, args.out)
    else:
        mutate(args.netlist, args.chains, args.mode, args.out)


if __name__ == "__main__":
    main()
