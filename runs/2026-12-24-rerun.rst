======================================
Run Record: Rebuild and the Top's Scan Wires
======================================

Purpose
=======

The layouts of the whole runs of the previous record were not kept, so
every level was built again from synthesis with the committed flow, at
four threads a layout run. CI had failed on the lane's early run, and
the top still missed setup on one scan stitch. This record gives the
rebuild, the top's fixes and the whole runs on the rebuilt levels.
Figures are at SS (0.63 V, 100 C) and FF on wires extracted by the
final stage, unless a sign-off report is quoted.

CI: the early run on the placed DEF
===================================

``make ci`` stopped at the lane's early run::

    ERROR placement    0 of 1 items passed, 1 s
            error run: openroad exited with 1: [WARNING ODB-0003] ERROR (DEFPARS-6543):
            The defined BLOCKAGES PLACEMENT statement has either COMPONENT, PUSHDOWN,
            SOFT or PARTIAL defined.

The lane's floorplan puts soft, partial blockages over the bank
channels, and every stage wrote them into its DEF. Each stage now
writes its DEF without them and keeps them in its database (commit
7b32217). The lane's early run then passed (placement, sdc,
exceptions and constrained, 70,886 timed endpoints).

Partitions
==========

The lane and normalization came out of the rebuild with no router
violation, and the normalization's final DEF was the same, byte for
byte, in two builds from the same scripts.

=====================  ==========  ==========
Final stage            Lane        Norm
=====================  ==========  ==========
Setup at SS (ps)       +44.3       +8.3
Hold at SS (ps)        +29.5       +13.6
Hold at FF (ps)        +8.9        +7.3
SLVT, fill included    4.8%        20.4%
Utilization (final)    68.0%       86.3%
=====================  ==========  ==========

The top's scan wires
====================

Each step below was a whole rebuild of the top from its scan stage,
about seven minutes.

1. A buffer beside the driving flop of each stitch longer than 60 um
   (commit 3d982f3): 31 buffers went in, and timing-driven placement
   removed all of them, as it removes buffers that it did not insert
   itself. The final stage read -36.6 ps again on the same path.

2. The buffers marked to be kept (the first try marked them before
   connecting them, which the database refused, ODB-0369). The top met
   setup at +8.5 ps. A sign-off run of slack, electrical, clocks and
   ir on it::

       FAIL  electrical   fail slew/func/SS: 27 pins over; worst load_slew32371/A
                          0.8903 ns (at most 0.32), scan_en_l2_2/A 0.7249 ns
       PASS  ir           2 of 2 items passed (at the 300 points of power.sources)
       FAIL  clocks       fail port_skew/func/SS/clk: 0.04648 ns (at most 0.037035),
                          u_rx3.lane_data[498]$_DFF_P_/CLK at 0.4418, mean 0.4883;
                          247 of 2585 port registers over

   load_slew32371 ends the 680 um wire from scan_in[0] on the south
   edge to the bus interface's chain in the north-east corner, driven
   by a BUFx2 that repair had sized down on a path with no timing in
   either mode. scan_en_l2_2 is one of five trunk buffers that the
   root drove across the die: the root, the only load of the scan_en
   input, had been moved beside the port by legalization.

3. Buffers strung every 60 um along every scan wire longer than that,
   from ports and flops, along the port's wire to the enable root and
   along each trunk wire. Global routing then read -61.1 ps on eg_ready
   to the egress data registers, past the 6% gate, and detailed
   routing was not started. A variant with one buffer a stitch and
   strings on the port wires alone reached -1.8 ps, but kept a 0.81 ns
   slew: global placement had gathered each string at one end of its
   wire, as any order along a wire has the same length.

4. The strings held fixed through global placement and legalized
   after (commit 6cd83da). Final stage: setup +41.0 ps, hold +8.1 ps at
   FF, no router violation. Sign-off, slack, electrical and clocks::

       FAIL  electrical   fail slew/func/SS: 1 pins over; worst load_slew26437/A
                          0.684 ns (at most 0.32)
       FAIL  slack        fail pending/*: nothing fails under the pending row
                          sre_top:slack: remove the row
       PASS  clocks       16 of 16 items passed, 1657 s
       figures: period_ns=0.7407 setup_slack_ns=0.041361 hold_slack_ns=0.007739

   The string on scan_in[0]'s wire had joined the bus interface's fence
   and been moved inside it, so that its first buffer drove 600 um
   alone.

5. Two changes were tried against that and not kept: strings kept out
   of the fences from placement on, which moved the placement and
   ended at -15.0 ps (the bus interface's axi_clk to clk paths, with
   the clk tree 47 ps before axi_clk once routed) and -10.1 ps
   (eg_ready); a second balance of the two trees on extracted wires
   and a second repair round on top of it, which left eg_ready at
   -14.9 and -13.8 ps.

6. Kept: the repair stage on the routed database puts buffers along
   each such gathered wire again and keeps them out of the fences
   (commit 96b3268). 5 wires took 24 buffers. Final stage: setup +41.7
   ps (eg_ready to the egress data registers), hold +29.2 ps at SS and
   +8.1 ps at FF, no router violation, and the flow's own slew check
   finds no pin over 320 ps. Two builds from the scan stage gave the
   same final DEF. Global routing leaves 94 gcell edges one track over
   the adjusted capacity, all with free tracks (3 before the strings).

Whole runs
==========

Normalization, ``signoff run signoff/sre_norm.toml --record`` on the
rebuilt database (77 minutes), while the top's layouts ran beside it::

    ERROR sdc          0 of 1 items passed, 4670 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions, clocks, constrained: the same time-out
    figures: bench_norm_latency_cycles=17 synth_cells=86072 ... power_mw=39.174
             period_ns=0.7407 setup_slack_ns=0.013849 hold_slack_ns=0.00712
    SIGNOFF FAIL sre_norm (not signed off): 23 passed; failed: clocks, sdc,
        constrained, exceptions

Every other check passed, slack (+13.8 ps setup, +7.1 ps hold), ir,
routing, drc and lvs among them. The same database passed whole
before (previous record) in 37 minutes; here the constraint audit at
SS, one thread, had written 51,908 lines of its report when the
time-out ended it, with two audits of the top running beside it. The
run was made again on its own after the top's, with a patience of 6
(commit f75caee), on the same database (83 minutes)::

    PASS  exceptions   3 of 3 items passed, 4806 s
    PASS  clocks       10 of 10 items passed, 4818 s
    PASS  constrained  19 of 19 items passed, 4818 s
    PASS  sdc          20 of 20 items passed, 4821 s
    figures: ... power_mw=39.174 period_ns=0.7407 setup_slack_ns=0.013849
             hold_slack_ns=0.00712 timed_endpoints=81858 exceptions=2
    SIGNOFF PASS sre_norm: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, faults, record

The audit at SS took 68 minutes alone (8.7 MB of its report), against
the 60 minutes of the default patience.

The top, ``signoff run signoff/sre_top.toml --record`` on the database
of commit 96b3268, started after the normalization's run; by 100
minutes in, every check that had ended had passed::

    PASS  placement, size, structure, design, equiv, parasitics
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners, grid, rtl
    PASS  bench        16 of 16, macros 11 of 11, crossings 5 of 5, coverage 3 of 3
    PASS  power, gatesim 24 of 24, exceptions, constrained, sdc
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed (VDD and VSS at the 300 points of power.sources)
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed

Then drc passed (3 of 3 items, on 317 of the die's 1,584 windows, after
7,116 s). Routing is sign-off's own router check, strip by strip across
the die. Its first strip (x below 22.6 um) took 65 minutes and found
2,283 markers::

    2246  Lef58EolKeepOut on M6 (1290) and M4 (956), at x about 21 um, each
          between a top net and a lane (srcs: net:_13636_ inst:u_lane3, ...)
      13  Lef58EolKeepOut on M3, 5 on M2
      15  Metal Spacing (10 on M1, 4 on M3, 1 on M2)
       4  Min Width on M3 (rx3_data[236]), Corner Spacing on M2,
          Lef58SpacingEndOfLine on M2 and M3

The first kind lies where the top's wires end on the lanes' west-edge
pins; the rest lie in the receive strip. The flow's router had reported
no violation on the same database. The second strip had run for an
hour when the run was stopped, two hours in, to make way for the
partitions' runs; levels had not been judged. Both stand in
``signoff/pending``.

Equivalence (``make equiv``): the lane's final netlist is proved equal
to its RTL once the RVT libraries are read (commit 41d4f80). The
normalization's ran for 45 minutes without an answer before it was
stopped, and was then proved equal in about 3,000 s of its one-hour
budget (now two hours); the top's was proved in seconds. Sign-off's
equiv check of the same netlist against the synthesized one passed
(20,198 of 20,198 registers, 530 of 530 outputs), and its rtl check
left 2,637 of 61,250 compare points of the exponential unit to random
simulation.

Project checks
==============

On the rebuilt levels (``make flat-timing``, ``make eco-port-slack``,
``make utilization``)::

    flat-timing SS: MET setup 8.3 hold 13.6 edge-setup 49.8 edge-hold 98.4 skew 190.5
        clk-latency 379.0..508.6 ps, wires from SPEF, 1000 drivers unannotated
    flat-timing FF: MET setup 186.1 hold 7.3 edge-setup 348.7 edge-hold 36.8 skew 124.4
        clk-latency 240.2..320.2 ps, wires from SPEF, 1000 drivers unannotated
    eco-port-slack SS: MISS worst -37.7 ps at the ECO budgets (inputs 390, outputs 370 ps)
        rx0 -37.7, rx1 -10.0, rx2 +1.9, rx3 -26.7, egress -14.9 ps
    utilization sre_lane 68.0%, sre_norm 86.3%, sre_top 76.2% (13.3% of the free area)

The unannotated drivers are the unconnected CON and SN outputs of
full adders, which have no wire.

``make scan-shift reset-x`` on the final netlists of the rebuild::

    scan_shift: sre_lane, 8 chains, 16722 flops, 2155 shifts, 526 output checks, 267552 state checks, 0 errors
    scan_shift: sre_norm, 8 chains, 20198 flops, 2589 shifts, 522 output checks, 323168 state checks, 0 errors
    scan_shift: sre_top, 48 chains, 94460 flops, 2589 shifts, 29860 output checks, 1511360 state checks, 0 errors
    scan shift negative test, swap: ... 18 errors
    scan shift negative test, shorten: ... 8331 errors
    reset_x: passed at every level, RTL and netlist (0 unknown in 2400 to 5200 output checks)
    reset X negative test: rx_credit (lane), eg_valid (norm), s_axi_rvalid (top) seen as x in cycle 20

The floorplan check of the top failed on the normalization's channel,
10.13 um against the planned 10.00 um: the floorplan snaps the
partition's origin up to the 0.144 um partition grid. The check now
allows one grid step, and passes.

Not checked
===========

The lane's whole run was not made on the rebuilt database in this
record, so the top's levels check has no passing lane run to read.
Sign-off's router check of the top did not end.
