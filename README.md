# Tilcara-SRE

Tilcara-SRE is the sampling reduction engine of one scale-up endpoint of an
inference accelerator. On each decode step up to 16 tensor-parallel peers
send the sorted top 64 logits of their vocabulary shard over four 512-bit
receive ports. Four merge lanes form the global top 64 with 16-bank SRAM run
stores and a bitonic merge network, and normalization streams each entry
with its probability, cumulative probability and top-p flag onto a 512-bit
egress port. It is built in ASAP7 at a 740.7 ps core clock (1.35 GHz at SS,
0.63 V, 100 C) as three levels: `sre_lane` (hardened once, placed four
times), `sre_norm` and the top `sre_top`.

![Top level after placement](doc/images/sre_top.png)

The design is **not signed off**. Every level is synthesized and placed at
full size on its designed floorplan. The lane has been taken through its clock
tree, but its global routing overflows, so no level is routed, and no whole
sign-off run has been made yet.

## Targets and results

The following table gives the targets against the measured results, with the
commit and run that gave each figure (records in `runs/`).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Merge width | 4 to 16 | 4 (nearest the planned 48,000 cells a lane) | ec97af5, merge-width-4 |
| Request interval x width | at most 1024 | 114 x 4 = 456 (58 x 16 = 928 and 71 x 8 = 568 in the width runs) | e1de84e, top bench workload; 77250aa, make sim-widths |
| Normalization latency | at most 20 cycles | 17 cycles in every run | 5640e87, norm bench |
| Cells per level (sign-off fit) | near 100,000 at most | lane 60,245, norm 86,072, top 17,508 | 922a207, final-placement |
| Placed WNS at SS (trial target) | no worse than -37 ps | 0 at every level (worst paths lane +37.3, norm +17.5, top +57.2 ps) | 922a207, final-placement |
| SLVT share | at most 35% of cells | lane 5.6%, norm 12.8%, top 1.2% | 922a207, final-placement |
| Starting utilization | lane 56%, norm 68% | 56%, 68% (placed 64%, 78%) | 922a207, final-placement |
| Outline | about 1.2 tall to 1 wide | 348.1 x 423.6 um, 1.22 to 1 | 922a207, final-placement |
| Lane global route | no overflow | 4,720 edges overflow (200 on the taller lane) | 922a207, lane-global-route |
| Core clock and hold at SS and FF, routed | 740.7 ps, no negative slack | not yet measured | |
| Port budgets (rx 300 ps, eg 300 ps, AXI 590 ps) | constraints held | early constraint check passes on the placed design of every level, both modes | 0ee43d3, early runs on final-placement |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | top 1.8% by line estimate only | first-placement |
| DRC and LVS | no error beyond a stock block's | not yet run | |
| ECO (390 ps in, 370 ps out, egress south) | 3% changes a level | not started | |

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model and its tests (`model/`), the RTL of every unit, the three
testbenches (`signoff run ... --only lock,design,bench` passes at every
level), equivalence of each synthesized netlist with its RTL, the functional
and scan shift constraints (the early constraint check passes at every
level), and the floorplan, power grid, scan stitching and placement of every
level.

Open: a lane floorplan that routes (the bank read data crowds the band east of
the bank rows), the clock tree and routing of every level, the partition views from
routed layouts, a whole sign-off run at each level (its expected misses are
in `signoff/pending`), coverage, the mutant runs of the lane and the top,
flat timing across the hierarchy, the scan shift simulation, measured IR
drop, and the ECO revision.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, synthesis, equivalence, the Vt mix, the testbenches
and design checks of sign-off, every level through placement, the floorplan
check and the early constraint checks. `make sim-widths` runs the top
testbench at merge widths 16 and 8 beside the package's 4. The build goes to
`build/`, and stages rerun when the content of their inputs changes.

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, KLayout, Verilator, Python 3, and
the installed sign-off command `signoff`, whose `SIGNOFF PASS` is the only
sign-off. The synthesis, placement and routing, simulation and equivalence
tools, with their versions and the step each runs, are listed in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL by level, the package, wrappers and the bank model |
| `tb/`, `tests/` | Testbenches, vector generators and generated cases |
| `model/` | Bit-exact reference model and its tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Layout scripts, one a stage, and settings by level |
| `scripts/` | Project checks (Vt mix, floorplan, file lists, widths) |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and review |
| `runs/` | Table of runs and their records |
| `tools/` | Tool-specific scripts, make include and versions |
