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

![Top level after detailed routing and repair, commit 0903c65 and later](doc/images/sre_top.png)

The design is **not signed off**. Every level is routed at full size with
no router violation and has a GDS and hand-off views. Both partitions are
signed off (`SIGNOFF PASS`: the lane on its database of commit 975ee75,
normalization on that of commit 8ced4e5). The top meets hold at SS and
FF but misses setup at SS by 36.6 ps (52.3 ps at sign-off) on one scan
stitching path, and its whole run on this database had not ended when
this was written (runs/2026-12-24-whole-runs.rst).

## Targets and results

The following table gives the targets against the measured results, with the
commit and run that gave each figure (records in `runs/`). Figures marked
"sign-off" come from a whole `signoff run`; the rest from the flow's final
stage on extracted wires, or from the project's own checks.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Merge width | 4 to 16 | 4 (nearest the planned 48,000 cells a lane) | ec97af5, merge-width-4 |
| Request interval x width | at most 1024 | 113 x 4 = 452 in the lane's sign-off bench, 114 x 4 = 456 at the top; 71 x 8 = 568 in the width runs | lane sign-off, whole-runs; 63806b2, make sim-widths |
| Normalization latency | at most 20 cycles | 17 cycles in every run | normalization sign-off, whole-runs |
| Cells per level (sign-off fit) | near 100,000 at most | lane 60,229, norm 86,072 synthesized | whole-runs |
| Core clock, setup at SS | 740.7 ps, no negative slack | lane +51.6 ps, norm +13.8 ps (sign-off); top -36.6 ps on one scan path (final stage) | 975ee75 and 8ced4e5, sign-off; 025218b, whole-runs |
| Hold at SS and FF | no negative slack | lane +29.7 / +8.9 ps, norm +15.7 / +7.1 ps (sign-off); top +28.1 / +7.6 ps (final stage) | as above |
| Flat timing across the hierarchy (SS, FF) | no negative slack | SS: setup -36.6 ps (the top's scan path) and -15.2 ps (eg_ready to the egress data registers), hold +13.6 ps; FF: setup +172.2 ps, hold +7.3 ps; clock latency 424 to 576 ps at SS | 025218b, make flat-timing |
| Router violations | none | 0 at every level | 025218b, whole-runs |
| Global route | no overflow | lane 4 edges and top 3 edges one track over the adjusted capacity, norm 0 | 025218b, whole-runs |
| SLVT share | at most 35% of cells | lane 4.8%, norm 24.1%, top 10.2% (final, fill included, before 8ced4e5) | 975ee75, vt_mix on final.def |
| Starting utilization | lane 56%, norm 68% | 56%, 68% (final 68%, 87%) | make check-floorplan, make utilization |
| Outline | about 1.2 tall to 1 wide | 356.1 x 438.5 um, 1.23 to 1 | 4c4f4a6, first-routes |
| Port registers within 5% of the period of the mean clock arrival | 37 ps | lane 26.7 ps, norm 9.8 ps (sign-off clocks check) | sign-off |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | lane 0.74% / 0.70%, norm 0.58% / 0.54% (VDD / VSS, sign-off); top 3.36% before the channel-rail fix of ad41da5, not measured since | sign-off; top first run, whole-runs |
| DRC, LVS and the rest of sign-off | SIGNOFF PASS | lane and norm: SIGNOFF PASS; top: slack fails (-52.3 ps on one endpoint), rest of its run in progress | whole-runs |
| Line and branch coverage | 90% | lane 100% / 100%, norm 99.2% / 99.3%, top 99.3% / 98.8% | 5839c93, e3f6dc5, 5fa40a5 |
| Mutants caught | 85% | lane 27 of 30 (90%), norm 28 of 30 (93%) | sign-off |
| ECO port budgets (390 ps in, 370 ps out) | met after the ECO | receive inputs miss by up to 65.2 ps, egress outputs by 45.7 ps at these budgets | 025218b, make eco-port-slack |
| ECO (egress south) | 3% changes a level | not started | |

## Status

Closed: the specification, interface and review table (`doc/`), the
reference model and its tests (`model/`), the RTL of every unit, the three
testbenches, coverage of every level, the functional and scan shift
constraints, the floorplan, power grid, scan stitching, placement, clock
trees, routing and repair of every level with no router violation, GDS and
timing views of both partitions, the scan shift check through all 48
chains of the whole design and the four-state reset check of every level
on its final netlist (commit 975ee75), and the sign-off of both partitions.

RTL freeze: the RTL of commit ec97af5 is frozen, declared at commit abe4966.
A later RTL change needs a reason from a report, a review or a failing
test, written in its commit message. None has been made since.

Open: the top's setup at SS on one scan stitching hop (-36.6 ps), a
recorded whole run of the top on its present database,
the top's IR drop since the rail fix, flat timing at SS, the port slack
that the ECO's budgets need, and the ECO revision. The misses stand in
`signoff/pending`. The scan-enable tree follows its flops after
placement only in normalization; the lane meets its slew limit without
it, and at the top it disturbed the egress paths (commit 025218b).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, synthesis, the Vt mix, the testbenches, coverage,
mutants and design checks of sign-off, every level through its final
stage, the floorplan check and the early constraint checks, and then the
equivalence of each final netlist with the RTL and the flow gate, which
fails on a router violation or negative slack that `signoff/pending` does
not list. `make signoff` builds
every level to GDS, runs a whole sign-off of each level in turn and then
the project's own checks, and `make views` writes the hand-off views
(GDS, LEF, Liberty of each corner, netlist, SPEF, SDC). `make scan-shift`, `make reset-x`,
`make flat-timing`, `make utilization`, `make ir-total` and
`make eco-port-slack` run the project's own checks, and `make gds` the GDS
of each level. `make sim-widths` runs the top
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
