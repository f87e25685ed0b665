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

![Top level after detailed routing and repair, the layout of the whole run on commit 2ae5ee5 (picture from the trial build of commit 4378250, the same final DEF byte for byte; run top-grid-and-cuts)](doc/images/sre_top.png)

The design is **not signed off**. Every level is routed at full size
with no violation that the flow's router reports, and has a GDS and
hand-off views. The lane (`SIGNOFF PASS`, whole run on commit 047e700)
and normalization (`SIGNOFF PASS`, on commit 047e700) are signed off,
and their layouts are unchanged since.

The top, rebuilt on the grid and view fixes of commits 78c2cc4 and
4378250 (runs/2026-12-25-top-grid-and-cuts.rst), had a whole run
started on commit 2ae5ee5 with `--record`
(runs/2026-12-25-top-rebuilt-whole-run.rst). Every check but the
router check ended: all checks of function, logic and timing passed
(setup +26.1 ps at SS, hold +6.6 ps at FF), as did LVS and now the
drop check (1.05% VDD, 0.99% VSS, with each partition's supply pins as
nodes of their own, so its tool row is gone). DRC found no marker on its 317 windows but failed
its pending item, since `signoff/pending` still held the row of the
older top's via markers, which this layout fixed; the row is gone. The
router check's first pass, in tiles of 17 um, took over five hours and
gave 134 markers, every one on a line 2.0 um beyond a tile edge; in
boxes around them they went when only the checker's grid was moved,
while a fault added to the layout stayed. Its second pass, with tiles
of 21.3 um, which sign-off's help says leaves out such markers, could
not end within the session, so the run was stopped with no verdict. A
whole run of the top takes about eleven hours at this pace, longer
than a session. The own check `make route-check`, the same rules over
the whole die in one window, finds no marker on any level in seconds
and fails on added faults; it is no sign-off.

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
| Core clock, setup at SS | 740.7 ps, no negative slack | lane +44.3 ps (final stage), norm +13.8 ps (sign-off), top +26.1 ps (sign-off slack check of the stopped whole run on 2ae5ee5; +22.5 ps on 6c61e5e) | rebuild; top: top-rebuilt-whole-run, top-whole-run |
| Hold at SS and FF | no negative slack | lane +29.5 / +8.9 ps (final stage), norm +7.1 ps (sign-off), top +24.9 / +6.6 ps (sign-off slack check of the stopped whole run on 2ae5ee5; +7.6 ps on 6c61e5e) | rebuild; top: top-rebuilt-whole-run, top-whole-run |
| Flat timing across the hierarchy (SS, FF) | no negative slack | rebuilt top: SS setup +4.3 ps, hold +13.6 ps; FF setup +184.3 ps, hold +7.3 ps (top of 6c61e5e: SS setup -1.7 ps on the egress ready port path) | top-grid-and-cuts, make flat-timing |
| Router violations | none | 0 at every level in the flow's router and in `make route-check` (whole die, one window); sign-off's router check: lane and norm pass; top: first tiled pass 134 markers, all on lines 2.0 um beyond its tile edges, second pass not reached | rebuild; top: top-rebuilt-whole-run |
| Global route | no overflow | norm 0; lane 4 edges and top 13 edges one track over the adjusted capacity, all with free tracks | rebuild; top: 6c61e5e |
| SLVT share | at most 35% of cells | lane 4.8%, norm 20.4%, top 7.2% (final, fill included) | rebuild; top: 6c61e5e, final stage |
| Starting utilization | lane 56%, norm 68% | 56%, 68% (final 68.0%, 86.3%) | make check-floorplan, make utilization |
| Outline | about 1.2 tall to 1 wide | 356.1 x 438.5 um, 1.23 to 1 | rebuild, floorplan check |
| Port registers within 5% of the period of the mean clock arrival | 37 ps | top: clocks check passes (16 of 16); lane 26.7 ps, norm 9.8 ps | rebuild, sign-off clocks of the top; whole-runs record |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | norm 0.58% (sign-off); lane 0.74% / 0.70% (VDD / VSS); top 1.05% / 0.99% (sign-off drop check of the stopped whole run on 2ae5ee5), 1.85% / 1.87% in the own check with each partition's current on its pins (make ir-top) | rebuild; top-rebuilt-whole-run |
| DRC, LVS and the rest of sign-off | SIGNOFF PASS | lane: SIGNOFF PASS (28 checks); norm: SIGNOFF PASS; top (stopped whole run on 2ae5ee5): every ended check passes but drc, whose deck found no marker on 317 windows and which failed only on a stale pending row (now removed); the router check did not end, so no verdict | top-rebuilt-whole-run |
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
and timing views of both partitions, and on the rebuilt top every
sign-off check but the router check (in the stopped whole run on
commit 2ae5ee5: function, logic, timing, LVS, the drop check, and the
DRC deck on 317 windows with no marker), the own drop check, flat
timing, the routing rule check, the scan shift check through all 48
chains of the whole design (94,460 flops, 0 errors) and the four-state
reset check.

RTL freeze: the RTL of commit ec97af5 is frozen; no file under `rtl/`
has changed since. A later RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

Open: a whole run of the rebuilt top to its end, which needs about
eleven hours at the present pace of the router check, longer than a
session (runs/2026-12-25-top-rebuilt-whole-run.rst); the router check's
second pass and trace, not yet seen on this top; the port slack that
the ECO's budgets need (in `signoff/pending`); and the ECO revision.
The surviving mutant of the top that inverts a bank's write clock
can't be killed at the ports, because the lane never reads and writes
one bank row at one edge (runs/2026-12-25-bank-write-edge.rst).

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
