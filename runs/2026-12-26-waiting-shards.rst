==============================================================
Run Record: Waiting Shards, Bus Reset Valids and the Top's Views
==============================================================

Purpose
=======

Two RTL faults and four shortfalls of the constraints, flow and checks
were repaired together, and the lane and the top were laid out again
once: shards that wait in the ingress while ``PEERS`` or ``BASE`` is
written, ``BVALID`` and ``RVALID`` at the first bus edges of a bus
reset, the top's LEF and Liberty, the SLVT check on the final
netlists, the channel east of the lanes, and the skew between the
``clk`` and ``axi_clk`` pins. Normalization's RTL did not change.
Figures are at SS (0.63 V, 100 C) and FF, on the wires extracted by the
final stage unless a sign-off report is quoted.

Failing tests before the repair
===============================

The new tests of both testbenches (commit d435bdf) were run in the
simulator on the RTL of commit 4ee0e0a, with the block disabled and
drained and shards waiting in the ingress. Each failed, for example::

    top  peers_grow     list 1 of case wait_grow (tag 01) differs from the model
                        entry 0: token 086cc ..., expected token 186cc
                        case wait_grow: ERRORS 08 after the drain, expected 00 (bit 3 is header)
    top  peers_shrink   list 2 of case wait_shrink (tag 02) differs from the model
                        entry 3: token 11da3 ..., expected token 01da3
    top  peers_lost     case wait_lost: STATUS.idle still 0 2000 cycles after enable cleared after the last list
                        case wait_lost: PEERS write after the drain got response 2
    top  base_split     list 1 of case wait_split (tag 01) differs from the model: each beat matches
                        one of its two expected forms, but neither form holds for the whole list
    top  bus_reset_valid
                        write answered and BREADY low for 0 bus cycles: BVALID 1 at bus edge B+0 with axi_rst_n low
                        ... BVALID 1 at bus edge B+1 ...
    lane peers_lost     ERROR cycle 205: unexpected statistics record 0124000000040800000
    lane base_split     tag 1 has neither base for the whole shard: entry 24 is 6f74d8ac1f3a6,
                        expected 6f74d8ac3f3a6 with the old base ...

On the RTL of commits 4f1a6b8 (ingress) and 3d4574f (front end) every
new test passes, and so does every earlier run of both benches, in the
simulator and in Verilator.

Cause and fix
=============

The ingress stepped its shard position and tag at the end of each
arriving shard under the peer count of that cycle, checked each header
against that position, and took the base of each data beat as it
arrived. A ``PEERS`` write after a shard had arrived left the position
of the next one stale for every later request, and a lane that lost
its peers still offered its waiting header to admission, which sent a
statistics record that normalization never read. Now the position is
taken again from the next tag when the lane's peer count changes, which
happens only while the lane is idle, with at most one whole shard
waiting; the base of a shard is latched from its header beat; the
header's tag, peer and start flag travel in the buffer and are checked
as the header leaves it, against the request that admits it; and a
lane without a peer drops what arrives, discards what waits and
returns the credits.

``BVALID`` and ``RVALID`` were cleared by the registered bus reset, one
edge behind the two-stage synchronizer. They now leave the front end
through a gate with the synchronizer's output, which ``axi_rst_n``
clears asynchronously.

Lane
====

The lane came out of its first global route with 151 gcell edges over
the adjusted capacity, all by one track with free tracks, against the
100 that it allows, and the route stage stopped. The lane of commit
4ee0e0a, built again beside it from the same scripts, had 4 such
edges, so the cause is the new netlist's placement (59,697 cells
against 60,245), not a change of the flow. On a scratch copy of the
same database with the gate lifted, the repair's incremental routing
left 21 edges and detailed routing ended with 0 violations in about a
minute. The detailed router takes the repaired routes as its guides,
so the gate now counts those (commit 951657d).

===========================  ================  ==========
Lane, final stage            Commit 047e700    This run
===========================  ================  ==========
Synthesized cells            60,229            59,697
Global route, after repair   4 edges           21 edges
Router violations            0                 0
Setup at SS (ps)             +44.3             +34.4
Hold at SS / FF (ps)         +29.5 / +8.9      +32.1 / +10.5
SLVT, final netlist          4.8% (with fill)  5.4%
===========================  ================  ==========

Equivalence of the final netlist with the RTL was proved.

The lane's whole run, ``signoff run signoff/sre_lane.toml -j 6
--record`` on this layout (8,926 s; its testbench build in Verilator
ended 87 minutes after the start, beside the top's checks), failed on
two checks and passed 25::

    FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_ingress.arrive_base[4]$_DFFE_PP_/SE
                       0.3647 ns (at most 0.32), u_ingress.arrive_base[6]$_DFFE_PP_/SE 0.3439 ns
    FAIL  ir           fail drop/VDD: 1.3297 % (at most 1), 9.31 mV at input8049 (128.871, 92.61)
                       fail drop/VSS: 1.3457 % (at most 1), 9.42 mV at input8060 (128.871, 92.34)
    figures: setup_slack_ns=0.04246 hold_slack_ns=0.009635 power_mw=92.573
             bench_lane_request_interval_cycles=113

The three pins hang on one leaf of the scan enable tree, a BUFx4 that
drives 24 flops over 43 fF of wire; the tree is built by location at
the scan stage and the flops move in placement. A scratch build with
the tree's buffers moved to their sinks after placement, as
normalization does, gave 9 such pins at up to 0.372 ns, so that is not
the fix. A second scratch build with a BUFx6f in place of the BUFx4 at
every leaf of the enable tree (a leaf buffer of its own in the scan
stage, the chain repeaters unchanged) passed sign-off's electrical
check (13 of 13) and its slack check; its drop check was not reached.
That change is left to the next layout run, so that the committed flow
still builds the layout that these figures describe. The drop exceeds 1% at 42 of 164,030 nodes, all at the top of
the channel between banks 0 and 2, where input port buffers and their
hold buffers sit; the lane of commit 047e700 read 0.74% and 0.70%.
Both items stand in ``signoff/pending``. Everything else passed:
port register skew 20.0 ps, coverage 100% of lines and branches,
mutants 27 of 30 (control 18 of 20), gatesim 24 of 24, DRC on 50 of
250 windows, LVS, the router check. The run wrote its figures into
``runs/signoff.csv``.

The lane's surviving mutants: 6 holds a bank read gate's scan enable
at 0, which the functional bench, with ``scan_en`` low, cannot see; 13
drops the release of slot 15 when it held the second run; 17 clears
bit 3 of the arrival tag as the arrival position wraps, which a peer
count change at idle at a tag with bit 3 set and no shard waiting
would show, and which no test yet does; 102 holds ``pool_low`` at 1,
which lets the merge go first and changes only timing; 104 arms
admission one cycle early after reset. None has a new test yet.

Normalization
=============

Normalization was built again with the changed scripts. Its final DEF,
netlist and SPEF equal, byte for byte, those of a build of commit
047e700, on which its whole run passed, so its sign-off stands.

Top
===

The top was built on the new lane's views with normalization's origin
snapped down to the partition grid and the 20 ps pin skew tolerance in
its constraints (commits 6ad4ba6, c8227eb)::

    normalization: 9.918 um east of the lanes
    global routing after repair: 85 gcell edges over capacity
    router violations: 0

The floorplan check passes, with the channel held to 10 um. Sign-off's
slack check on the final layout passes, with little in hand::

    setup/func/SS  0.001807 ns, rx0_data[344] to u_rx0.lane_data[344]$_DFF_P_/D
    hold/func/FF   0.002933 ns, u_rx2.lane_data[472]$_DFF_P_/QN to u_lane2/rx_data[472]

The worst setup paths are the receive inputs to their port registers.
On ``rx0_data[344]`` three of the kit's hold delay cells add 273 ps at
SS and 90 ps at FF; they were put in by the clock tree stage's hold
repair, on estimated wires, against the input's hold check, which
counts from the mean clock arrival. On the extracted wires that hold
check has 65.4 ps in hand at FF, so without the cells it would miss by
about 24 ps: they give over three times the delay that hold needs, and
leave setup 1.3 ps in the flow's own timing. A trial that kept 40 ps of setup in hand in
the clock tree stage's hold repair was stopped at global route, where
a single path from the lane 3 chain link into normalization read
-111.5 ps after repair, and was not pursued.

======================================  ==============  ==============
Top, sign-off slack check               Commit 2ae5ee5  This run
======================================  ==============  ==============
Setup at SS (ps)                        +26.1           +1.8
Hold at FF (ps)                         +6.6            +2.9
Channel east of the lanes (um)          10.13           9.918
SLVT, final netlist                     7.2% (fill)     6.0%
======================================  ==============  ==============

Own checks on this layout: the routing rule check, scan shift (48
chains, 94,596 flops, 0 errors), the reset X check, utilization, the
SLVT share and the view check of every level pass. Flat timing misses
at SS::

    flat-timing SS: MISS setup -24.9 hold 13.6 ... clk-latency 348.8..518.3 ps
    flat-timing FF: MET setup 169.0 hold 6.2 ...

on ``rx0_data[337]`` to its port register, the same path, whose input
delay here counts from the mean arrival over every flop, the
partitions' included (480.5 ps against 454.9 ps in the top's own
timing). At the ECO's budgets the receive inputs miss by up to 89.4 ps
and the egress outputs meet, by 22.3 ps::

    rx0 inputs      514   300.0       0.6   390.0     -89.4      89.4  rx0_data[337] -> u_rx0.lane_data[337]$_DFF_P_/D
    eg outputs      522   300.0      92.3   370.0      22.3       0.0  u_egress.port_data[335]$_DFFE_PP_/QN -> eg_data[335]

Both misses stand in ``signoff/pending``.

Views
=====

``make views`` now writes LEF and SS, TT and FF Liberty of the top as
well, one corner a session, and checks every level's views against its
final layout and the kit; all three levels pass.

Sign-off of the top in parts
============================

The top's whole run takes longer than a session, so its checks were
run on this layout in parts, each in a folder of its own::

    layout checks   PASS size, placement, structure, equiv, rtl, crossings, parasitics,
                    electrical, slack (42 of 42), corners, grid, macros, exceptions,
                    constrained, sdc, lvs, drc (3 of 3, 317 of 1584 windows, 2075 s)
                    FAIL clocks (14 of 16)
    function        PASS lock, design, bench (16 of 16), coverage (99.4% lines,
                    98.9% branches), mutants (27 of 30, control 17 of 20 after the
                    latency test of commit a199b5e; 16 of 20 before), goals
    power           PASS power (21.9 mW), gatesim (24 of 24), ir (1.36% VDD, 0.96% VSS)

The clocks check fails on the skew of the port registers::

    fail port_skew/func/SS/clk: 0.050747 ns (at most 0.037035), u_rx1.lane_valid$_DFF_P_/CLK
         at 0.3769, mean 0.4276; 609 of 2585 port registers over
    fail port_skew/func/TT/clk: 0.040858 ns (at most 0.037035), ...; 15 of 2585 port registers over

On the extracted wires at SS the leaves that drive the receive port
registers end 26 to 34 ps before the mean arrival of the port
registers, and those of the egress registers 28 to 44 ps after it. The
clock tree stage, which times the clock wires as if they ran on M5,
had both within about 18 ps of the mean; as routed, the leaf wires run
mostly on M2 and M3 (4.2 of 6.0 mm of leaf wire), the trunks on M6 and
M7. ``set_routing_layers -clock`` takes only nets that reach no
register, which are the trunks, so it does not reach the leaves, and
delaying the early leaves alone would raise the mean towards the late
ones. No repair was made; the item stands in ``signoff/pending``.

The router check, ``levels`` (which needs each partition's whole run
on this GDS) and ``record`` were not run.

Mutants
=======

The top's mutant check left seven survivors. Survivor 98 (lane 0's
free-context compare inverted for context 0) merges with three
contexts in place of four, which changes only cycle timing. A new test
(commit a199b5e) checks the latency of four isolated requests, one at
each phase of the merge rotation after reset, and fails on it (537
cycles against 541); the mutant check then caught it. Of the rest,
survivors 4 and 108 change the branch of ``send_ready`` for a lane
without an upstream in lanes 2 and 1, where ``has_upstream`` is
constant 1; survivor 94 lets ``previous_key`` load on a header beat,
which the next data beat, the first of its shard, never reads;
survivor 23 drops ``chain_busy[0]`` from ``links_busy``, while lane 1,
which alone gives that link its credit, reports busy from before the
credit until after the last beat has left; survivor 90 lets
normalization's accumulator add a term that is zero whenever its valid
bit is low, which a sequential equivalence proof of the unit with the
mutation confirmed (11,256 points proved). Survivor 15, the inverted
bank write clock, is argued in record bank-write-edge.

Found on the way
================

In Verilator with ``+verilator+rand+reset+2``, the top testbench's
``short`` and ``reset_min`` runs fail from cycle 25 with seeds 4 and 13
(``port 0 returned more than 16 credits``, on every port), on the RTL
of commit 4ee0e0a as on this one; sign-off's seed and seeds 1 to 3 and
5 to 12 pass. Whether the testbench or the design is at fault has not
been examined.

Not run
=======

A whole sign-off run of the top, whose router check needs more than a
session; the top's router check, ``levels`` and ``record``; normalization's
whole run in this build, so that ``make ir-top`` and ``make ir-total``,
which read the partitions' reports, could not run; ``make ci`` on the
final commit; and new tests for the lane's surviving mutants 13 and 17.
The mutant survivor arguments above are by reading the RTL, except for
survivor 90, whose equivalence was proved, and survivor 23, which was
also checked in simulation over the twelve bench runs.
