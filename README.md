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

![Top level after detailed routing and repair, the layout of commit 0a26338 (run receive-hold-steps)](doc/images/sre_top.png)

The design is **not signed off**. Of its three levels, the lane and
normalization are signed off, and the top is not:

- The lane's whole run on this build ends `SIGNOFF PASS` (27 checks,
  runs/2026-12-26-receive-hold-steps.rst).
- Normalization's `SIGNOFF PASS` of commit 047e700 stands, since its
  RTL, constraints and settings have not changed: its power, run again
  on this build, gives the same 39.174 mW.
- The top's whole run on this build passed 25 of the checks that ended,
  DRC (317 of its 1,584 windows) and LVS among them, and failed the
  drop check, which draws each partition's whole current at one node in
  its middle (15.65%). That failure is a tool row in `signoff/pending`.
  The project's own check of the same grid, with each partition's
  current spread over its supply pins (`make ir-top`), reads 1.874%
  against 2%. The run was stopped in its router check. On earlier
  tops that check took about eleven hours, longer than a session, and it has not
  ended on any top: it too is a tool row. The project's routing rule
  check (`make route-check`), the same checker over the whole die in
  one window, finds no marker on any level. That check is not a
  sign-off.

"This build" is every level built by `make` from an empty build folder
on commit d56ec21. The top is the layout of commit 0a26338. The lane
repeats, byte for byte, the lane of record port-skew (flow of commit
e344a25). Normalization gives the same cell area (17,071.5 um2) and
power (39.174 mW) as the layout signed off on commit 047e700. Every
level is routed at full size with no violation that the flow's router
reports, and has a GDS and hand-off views (LEF and
Liberty of each corner, the top's included), checked against the
layout and the kit. Flat timing meets at SS and FF.

## Targets and results

The following table gives the targets against the measured results, with the
commit and run that gave each figure (records in `runs/`). Figures marked
"sign-off" come from a `signoff run`, and the rest from the flow's final
stage on extracted wires or from the project's own checks. "Whole run"
means the whole sign-off run of that level on this build (record
receive-hold-steps). The top's whole run was stopped in its router
check. Normalization's figures come from its whole run on commit
047e700.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| Merge width | 4 to 16 | 4 (nearest the planned 48,000 cells a lane) | ec97af5, merge-width-4 |
| Request interval x width | at most 1024 | 113 x 4 = 452 in the lane's sign-off bench, 114 x 4 = 456 at the top (sign-off bench); 71 x 8 = 568 in the width runs | whole runs; make sim-widths |
| Normalization latency | at most 20 cycles | 17 cycles in every run | normalization sign-off, 047e700 |
| Cells per level (sign-off fit) | near 100,000 at most | lane 59,681, norm 86,072, top 17,565 synthesized | this build |
| Core clock, setup at SS | 740.7 ps, no negative slack | lane +21.7 ps, norm +13.8 ps, top +15.1 ps (on `eg_ready`), all sign-off | whole runs; norm 047e700 |
| Hold at SS and FF | no negative slack | lane +31.2 / +9.2 ps, norm +7.1 ps, top +26.1 / +6.1 ps, all sign-off | whole runs; norm 047e700 |
| Paths between `clk` and `axi_clk` with 20 ps pin skew | no negative slack | timed with 42 ps setup and 28 ps hold uncertainty in both modes; included in the top's slack above | top whole run |
| Flat timing across the hierarchy (SS, FF) | no negative slack | SS setup +1.7 ps, hold +13.6 ps; FF setup +165.2 ps, hold +6.8 ps | this build, make flat-timing |
| Router violations | none | 0 at every level in the flow's router and in `make route-check` (whole die, one window); sign-off's router check passes on the lane and on normalization; on the top it was stopped in the fourth of the four strips of its first pass, and its second pass was not reached (tool row) | whole runs; norm 047e700 |
| Global route | no overflow | norm 0; lane 67 edges and top 3 edges over the adjusted capacity after repair, all with free tracks | this build |
| SLVT share | at most 35% of cells | lane 5.4%, norm 19.4%, top 5.5% (final netlists, fill, tap and decap left out, make vt-mix) | this build |
| Starting utilization | lane 56%, norm 68% | 56%, 68% (final 67.8%, 86.3%; top 76.0%) | make check-floorplan, make utilization |
| Outline | about 1.2 tall to 1 wide | 355.4 x 438.5 um, 1.23 to 1 | this build, floorplan check |
| Channels between partitions | at most 10 um | 9.918 um east of the lanes, 9.83 um between lanes | this build, floorplan check |
| Port registers within 5% of the period of the mean clock arrival | 37 ps | top 13.2 ps at SS, 16.9 ps at TT, 19.8 ps at FF; lane 12.7, 11.5 and 11.1 ps; norm 9.8 ps; all sign-off | top sign-off slack, clock and electrical checks on 0a26338 (record receive-hold-steps), the top's whole run passing its clock check again; lane whole run; norm 047e700 |
| Static IR drop | 3% (top 2.0%, partitions 1.0%) | lane 0.63% / 0.62% (VDD / VSS, sign-off); norm 0.58% (sign-off); top: sign-off's check 15.65% at a lane's centre node (tool row), the own check with each partition's current over its supply pins 1.848% / 1.874% (make ir-top); the total (make ir-total) needs the top's whole report, which a stopped run does not write | whole runs; norm 047e700; this build |
| DRC, LVS and the rest of sign-off | SIGNOFF PASS | lane: SIGNOFF PASS; norm: SIGNOFF PASS; top: 25 checks pass, ir fails (tool row), routing stopped (tool row), levels, goals, faults and record not reached | whole runs; norm 047e700 |
| Equivalence of the final netlists with the RTL | proved | lane and top proved on this build (make equiv, and sign-off's equiv in the whole runs); normalization's netlist is the one proved on 047e700 | this build |
| Line and branch coverage | 90% | top 99.4% / 98.9% (a885a2c, the same RTL and bench; the top's whole run passes coverage with 8 points uncovered), lane 100% / 100% (sign-off), norm 99.2% / 99.3% | a885a2c; whole runs; norm 047e700 |
| Mutants caught | 85% (control 70%) | top 27 of 30 (90%), control 17 of 20 (85%); lane 28 of 30 (93%), control 18 of 20 (90%); norm 28 of 30 (93%); survivors in the records | whole runs; norm 047e700 |
| ECO port budgets (390 ps in, 370 ps out) | met after the ECO | receive inputs miss by up to 24.0 ps (`rx2_data[315]`), egress outputs meet by 23.9 ps (base budgets of 300 ps meet, by 66.0 and 93.9 ps) | this build, make eco-port-slack |
| ECO (egress south) | 3% changes a level | not started | |

## Status

Closed: the sign-off of the lane and of normalization, the
specification, interface and review table (`doc/`), the reference
model and its tests (`model/`), the RTL of every unit, the three
testbenches with the tests of configuration writes over waiting shards
and of the bus reset's response valids, coverage of every level, the
functional and scan shift constraints with the pin skew tolerance, the
floorplan with its channels held to 10 um, power grid, scan stitching,
placement, clock trees, routing and repair of every level with no
violation of the flow's router, GDS and LEF and Liberty views of every
level with their view check, the top's sign-off checks other than the
drop and router checks, flat timing, the SLVT share of every final
netlist, the routing rule check, the top's own drop check, the scan
shift check, the four-state reset check, and CI (`.ci/run` on a fresh
clone of commit 0ee5ab5, record receive-hold-steps).

RTL freeze: the RTL of commit 3d4574f is frozen. Its two changes since
the freeze of commit ec97af5, in the lane's ingress and the bus front
end, carry their failing cases in their commit messages; a later RTL
change needs such a reason too.

Open (each with its figure in `signoff/pending` or the record):

- the top's sign-off: its drop check and its router check stand as
  tool rows, with `make ir-top` and `make route-check` in their place,
  and `levels`, `goals`, `faults` and `record`, which come after the
  router check, were not reached, nor was the own total drop check
  (`make ir-total`), which reads the top's whole report;
- the port slack that the ECO's budgets need (receive inputs, 24.0 ps),
  and the ECO revision;
- mutant survivors. Top survivor 15 inverts a bank's write clock and
  can't be killed at the ports (runs/2026-12-25-bank-write-edge.rst).
  The top's survivors 4, 23, 90, 94 and 108 are argued in record
  waiting-shards. Lane survivor 6 holds a bank read gate's scan enable
  at 0. No lane test drives the scan enable high, and no test was
  written for it. Lane survivor 13 is a change that no legal input
  reaches.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model tests, synthesis, the testbenches, coverage, mutants
and design checks of sign-off, every level through its final stage, the
floorplan check and the early constraint checks, and then the
equivalence of each final netlist with the RTL, the flow gate, which
fails on a router violation or negative slack that `signoff/pending`
does not list, the routing rule check of each level's final DEF in one
window (`make route-check`) and the SLVT share of each final netlist
(`make vt-mix`). `make signoff` builds every level to GDS, runs a whole
sign-off of each level in turn and then the project's own checks, and
`make views` writes the hand-off views of every level (GDS, LEF,
Liberty of each corner, netlist, SPEF, SDC) and checks the LEF and
Liberty against the layout and the kit (`make check-views`).
`make scan-shift`, `make reset-x`, `make flat-timing`,
`make utilization`, `make route-check`, `make vt-mix`, `make ir-top`,
`make ir-total` and `make eco-port-slack` run the project's own checks,
and `make gds` the GDS of each level. `make sim-widths` runs the top
testbench at merge widths 16 and 8 beside the package's 4. The build
goes to `build/`, and stages rerun when the content of their inputs
changes.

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
