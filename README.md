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

![Top level after detailed routing and repair (trial build of commit 4378250, run top-grid-and-cuts)](doc/images/sre_top.png)

The design is **not signed off**. Every level is routed at full size
with no violation that the flow's router reports, and has a GDS and
hand-off views. The lane (`SIGNOFF PASS`, whole run on commit 047e700)
and normalization (`SIGNOFF PASS`, on commit 047e700) are signed off,
and their layouts are unchanged since.

The top of commit 6c61e5e had a whole run on 2026-12-25
(runs/2026-12-25-top-whole-run.rst). It passed every check of
function, logic and timing (slack +22.5 ps setup, +7.6 ps hold, clocks
16 of 16), LVS and the rest, and missed three: the drop check, which
draws each hardened partition's current at one node (a tool row), DRC
(five via spacing markers over two lanes), and the router check (46
markers in the receive strip in its first strip and 14 in the channel
south of lane 3 in its second; the third strip had not ended when the
run was stopped, so the run has no verdict). The project's own drop
check of the top, which spreads each partition's current over its
supply pins, read 2.80% against the top's 2.0% share.

Commits 78c2cc4 and 4378250 fix the grid and the via markers
(runs/2026-12-25-top-grid-and-cuts.rst): the partitions' views carry
all their cuts on V3 to V6, and the top has a bump row on every row of
pads that fits the die, with wider M8 and M9 straps. The top built from
them meets setup (+23.6 ps) and hold (+7.8 ps at FF) in the final
stage, meets flat timing across the hierarchy (+4.3 ps at SS, where the
old top missed by 1.7 ps), reads 1.87% in the own drop check, and
passes sign-off's DRC on two samples of 317 windows each. Its router
check markers in the first strip are 52, all in the receive strip: 50
on single nets in one column at x = 14.985 um, where the merged metal
is one rectangle and the cause was not found, and two real M2 spacing
faults beside patches that the flow's router adds. It has had no whole
run yet; `make views` rebuilds it, final DEF byte for byte. A whole run
of the top takes about six hours, most of it in the router check's
three strips.

## Targets and results

The following table gives the targets against the measured results, with the
commit and run that gave each figure (records in `runs/`). Figures marked
"sign-off" come from a `signoff run`; the rest from the flow's final
stage on extracted wires, or from the project's own checks. "Rebuild"
is the build of commit 96b3268 (runs/2026-12-24-rerun.rst); figures of
earlier runs name their record, whose commits are not in the history
(see runs/runs.rst).

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Merge width | 4 to 16 | 4 (nearest the planned 48,000 cells a lane) | ec97af5, merge-width-4 |
| Request interval x width | at most 1024 | 113 x 4 = 452 in the lane's sign-off bench, 114 x 4 = 456 at the top; 71 x 8 = 568 in the width runs | whole-runs record; make sim-widths |
| Normalization latency | at most 20 cycles | 17 cycles in every run | rebuild, normalization sign-off |
| Cells per level (sign-off fit) | near 100,000 at most | lane 60,229, norm 86,072 synthesized | rebuild, normalization sign-off; whole-runs record |
| Core clock, setup at SS | 740.7 ps, no negative slack | lane +44.3 ps (final stage), norm +13.8 ps (sign-off), top +22.5 ps (sign-off, whole run on 6c61e5e), rebuilt top +23.6 ps (final stage) | rebuild; top: top-whole-run, top-grid-and-cuts |
| Hold at SS and FF | no negative slack | lane +29.5 / +8.9 ps (final stage), norm +7.1 ps (sign-off), top +7.6 ps (sign-off, whole run on 6c61e5e), rebuilt top +24.4 / +7.8 ps (final stage) | rebuild; top: top-whole-run, top-grid-and-cuts |
| Flat timing across the hierarchy (SS, FF) | no negative slack | rebuilt top: SS setup +4.3 ps, hold +13.6 ps; FF setup +184.3 ps, hold +7.3 ps (top of 6c61e5e: SS setup -1.7 ps on the egress ready port path) | top-grid-and-cuts, make flat-timing |
| Router violations | none | 0 at every level in the flow's router; sign-off's router check at the top: see DRC | rebuild; top: top-grid-and-cuts |
| Global route | no overflow | norm 0; lane 4 edges and top 13 edges one track over the adjusted capacity, all with free tracks | rebuild; top: 6c61e5e |
| SLVT share | at most 35% of cells | lane 4.8%, norm 20.4%, top 7.2% (final, fill included) | rebuild; top: 6c61e5e, final stage |
| Starting utilization | lane 56%, norm 68% | 56%, 68% (final 68.0%, 86.3%) | make check-floorplan, make utilization |
| Outline | about 1.2 tall to 1 wide | 356.1 x 438.5 um, 1.23 to 1 | rebuild, floorplan check |
| Port registers within 5% of the period of the mean clock arrival | 37 ps | top: clocks check passes (16 of 16); lane 26.7 ps, norm 9.8 ps | rebuild, sign-off clocks of the top; whole-runs record |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | norm 0.58% (sign-off); lane 0.74% / 0.70% (VDD / VSS); top (own check, each partition's current on its pins): 2.65% / 2.80% on 6c61e5e, 1.85% / 1.87% rebuilt (sign-off's check draws each partition at one node, a tool row) | rebuild; top-whole-run, top-grid-and-cuts |
| DRC, LVS and the rest of sign-off | SIGNOFF PASS | lane: SIGNOFF PASS (28 checks); norm: SIGNOFF PASS; top of 6c61e5e: ir (tool row), DRC (5 via markers) and the router check (46 markers in the first strip) miss, every other ended check passes; rebuilt top: DRC passes on two samples, 52 router check markers in the first strip, no whole run | top-whole-run, top-grid-and-cuts |
| Equivalence of the final netlists with the RTL | proved | proved at every level (normalization in about 50 minutes on four threads; the top again on 6c61e5e) | rebuild, make equiv |
| Line and branch coverage | 90% | norm 99.2% / 99.3% (sign-off); lane 100% / 100%, top 99.3% / 98.8% | rebuild; earlier sign-off runs |
| Mutants caught | 85% | norm 28 of 30 (93%); lane 27 of 30 (90%); every survivor examined, four killed by new tests, the rest argued in the records | rebuild; lane-pins and bank-write-edge records |
| ECO port budgets (390 ps in, 370 ps out) | met after the ECO | rebuilt top: receive inputs miss by up to 67.4 ps and egress outputs by 46.0 ps at these budgets (both meet the base revision's 300 ps, by 22.6 and 24.0 ps) | top-grid-and-cuts, make eco-port-slack |
| ECO (egress south) | 3% changes a level | not started | |

## Status

Closed: the sign-off of the lane and of normalization, the
specification, interface and review table (`doc/`), the reference model
and its tests (`model/`), the RTL of every unit, the three testbenches,
coverage of every level, the functional and scan shift constraints, the
floorplan, power grid, scan stitching, placement, clock trees, routing
and repair of every level with no violation of the flow's router, GDS
and timing views of both partitions, the top's whole run on commit
6c61e5e (every check of function, logic and timing passed), and on the
rebuilt top the own drop check, flat timing, the scan shift check
through all 48 chains of the whole design (94,460 flops, 0 errors) and
the four-state reset check.

RTL freeze: the RTL of commit ec97af5 is frozen; no file under `rtl/`
has changed since. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

Open: a whole run of the rebuilt top; the router check markers that
the flow's router passes, in the receive strip and the channels south
of lane 3 and east of normalization, most beside the router's small
patches (drawing a patch over the whole via enclosure cleared one in a
box check, runs/2026-12-25-top-whole-run.rst); sign-off's drop check, which can't judge
hardened partitions (a tool row, for which `make ir-top` stands in);
the port slack that the ECO's budgets need; and the ECO revision. The
misses of the last whole run stand in `signoff/pending`. The surviving
mutant of the top that inverts a bank's write clock can't be killed at
the ports, because the lane never reads and writes one bank row at one
edge (runs/2026-12-25-bank-write-edge.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, synthesis, the Vt mix, the testbenches, coverage,
mutants and design checks of sign-off, every level through its final
stage, the floorplan check and the early constraint checks, and then the
equivalence of each final netlist with the RTL, the flow gate, which
fails on a router violation or negative slack that `signoff/pending` does
not list, and the routing rule check of each level's final DEF in one
window (`make route-check`). `make signoff` builds
every level to GDS, runs a whole sign-off of each level in turn and then
the project's own checks, and `make views` writes the hand-off views
(GDS, LEF, Liberty of each corner, netlist, SPEF, SDC). `make scan-shift`, `make reset-x`,
`make flat-timing`, `make utilization`, `make route-check`, `make ir-top`,
`make ir-total` and `make eco-port-slack` run the project's own checks, and `make gds` the GDS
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
