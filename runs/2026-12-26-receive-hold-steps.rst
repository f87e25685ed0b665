=================================================
Run Record: Receive Inputs' Delay Cells in Steps
=================================================

Purpose
=======

Before the waiting-shards repairs, the open items listed the receive
inputs at the ECO's 390 ps budget as missed by 67.4 ps (+22.6 ps at the
base revision's 300 ps). The top laid out for those repairs, on the flow
of commit b2ff166 and again on that of commit 1fb7a52 (record
port-skew), read -71.6 ps. A listed miss may come closer, not fall
further. This record gives the cause on the path report, the change to
the repair stage (commit 0a26338), the top laid out once with it, and
the whole sign-off runs of the lane and the top that follow. The RTL,
the lane's and normalization's layouts and the constraints did not
change. Figures are at SS (0.63 V, 100 C) unless FF is named, on the
wires that the final stage extracted, in the project's own timing
unless a sign-off report is quoted.

Before
======

The flow of commit 1fb7a52 was run again from the top's routed
database in a scratch folder, and its final stage repeats the build of
record port-skew. The port slack check at the ECO's budgets
(``make eco-port-slack``) gives::

    group         ports  budget     slack     ECO     slack   recover  worst path at the ECO budget
    rx0 inputs      514   300.0      62.6   390.0     -27.4      27.4  rx0_data[256] -> u_rx0.lane_data[256]$_DFF_P_/D
    rx1 inputs      514   300.0      19.8   390.0     -70.2      70.2  rx1_data[246] -> u_rx1.lane_data[246]$_DFF_P_/D
    rx2 inputs      514   300.0      18.4   390.0     -71.6      71.6  rx2_data[260] -> u_rx2.lane_data[260]$_DFF_P_/D
    rx3 inputs      514   300.0      59.8   390.0     -30.2      30.2  rx3_data[200] -> u_rx3.lane_data[200]$_DFF_P_/D
    eg outputs      522   300.0      65.1   370.0      -4.9       4.9  u_egress.port_valid$_DFFE_PP_/QN -> eg_valid

Cause
=====

The setup path of ``rx2_data[260]`` at SS, data part::

                      300.0  792.4 v input external delay
     1    2.0   15.2    3.1  795.5 v rx2_data[260] (in)
     1    0.7   22.9   54.8  850.5 v input6483/Y (HB2xp67_ASAP7_75t_R)
     1    0.6   26.7   79.9  930.5 v hold11048/Y (HB3xp67_ASAP7_75t_R)
     1    0.7   28.2   82.6 1013.1 v hold11049/Y (HB3xp67_ASAP7_75t_R)
     1    0.6   31.8  107.6 1120.7 v hold11050/Y (HB4xp67_ASAP7_75t_R)
                31.8    0.0 1120.8 v u_rx2.lane_data[260]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              18.4   slack (MET)

and its hold path at FF::

                 0.0  272.4 ^ input external delay
   0.6   10.2   19.2  293.2 ^ input6483/Y (HB2xp67_ASAP7_75t_R)
   0.5   11.1   26.5  319.8 ^ hold11048/Y (HB3xp67_ASAP7_75t_R)
   0.5   11.6   27.1  347.0 ^ hold11049/Y (HB3xp67_ASAP7_75t_R)
   0.6   13.8   35.5  382.5 ^ hold11050/Y (HB4xp67_ASAP7_75t_R)
         17.3    1.5  333.6 ^ u_rx2.lane_data[260]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                 8.0  341.6   clock uncertainty
                -4.7  336.9   library hold time
                       45.7   slack (MET)

The port buffer, which placement left a BUFx2, had been resized to a
delay cell by the clock tree stage's hold repair, and three hold cells
follow it: 325 ps at SS for hold that had 45.7 ps in hand at FF. The
repair stage's trim takes whole hold cells off while hold keeps 20 ps
at every corner. Here 25.7 ps lay above the keep, and the smallest
cell, an HB3xp67 of 26.5 ps at FF, was more than that, so nothing came
out. The worst paths of lanes 1 and 2 were all of this kind (at 300 ps,
rx1 +19.8 ps with 45.0 ps of hold at FF, rx2 +18.4 ps with 45.7 ps).

The two other changes that the open item named do not take slack on
these paths. The port registers' leaf buffers: on this layout the
repair stage buffered no leaf (``port registers of clk, round 1: 2583,
from 482.0 to 507.0 ps, 0 leaves buffered`` in its log), and the path's
register is clocked straight from ``clkbuf_leaf_28_clk``. The 20 ps
keep on top of the 8 ps hold uncertainty stands in both the old and
the new trim; what left the surplus in place was the size of the
step, a whole cell. The top before the repairs (commit 2ae5ee5) had no
trim at all and its database was not kept, so its 4.2 ps against this
layout were not taken apart path by path.

Change
======

After the whole cells, the repair stage now steps each receive input
path's largest delay cell to the next smaller one (HB4xp67, HB3xp67,
HB2xp67, HB1xp67), one step a path a round, and a buffer that hold
repair resized, such as the port buffer, at last to
``hold_trim_floor`` (BUFx2_ASAP7_75t_R, its master from placement). A
step that leaves hold under ``hold_trim_keep`` (20 ps) at SS or FF is
undone, and that cell is not tried again. On the top it took 2,167
steps in 8 rounds, after the 514 whole cells. Repair of setup and hold,
legalization and routing of the touched nets follow as before
(commit 0a26338).

A first version of the loop also stepped cells already at the floor,
to the same master, in every round, and ran to its round limit; the
layout was the same, since such a step changes nothing, and the count
in the log is now only of real steps.

After
=====

The top was laid out again from its routed database (the repair and
final stages, views and GDS). The lane and normalization views are
those of the record port-skew.

::

    group         ports  budget     slack     ECO     slack   recover  worst path at the ECO budget
    rx0 inputs      514   300.0      89.9   390.0      -0.1       0.1  rx0_data[327] -> u_rx0.lane_data[327]$_DFF_P_/D
    rx1 inputs      514   300.0      68.5   390.0     -21.5      21.5  rx1_data[3] -> u_rx1.lane_data[3]$_DFF_P_/D
    rx2 inputs      514   300.0      66.0   390.0     -24.0      24.0  rx2_data[315] -> u_rx2.lane_data[315]$_DFF_P_/D
    rx3 inputs      514   300.0      78.2   390.0     -11.8      11.8  rx3_data[195] -> u_rx3.lane_data[195]$_DFF_P_/D
    eg outputs      522   300.0      93.9   370.0      23.9       0.0  u_egress.port_valid$_DFFE_PP_/QN -> eg_valid
    eco-port-slack SS: MISS worst -24.0 ps at the ECO budgets (inputs 390, outputs 370 ps), stage final

``rx2_data[260]`` now reads +101.1 ps at 300 ps, with 20.8 ps of hold
in hand at FF, on cells HB2xp67, HB2xp67, HB2xp67 and HB3xp67::

     1    0.6   21.0   53.2  849.4 v input6483/Y (HB2xp67_ASAP7_75t_R)
     1    0.5   19.7   54.2  903.6 v hold11048/Y (HB2xp67_ASAP7_75t_R)
     1    0.6   21.2   55.0  958.7 v hold11049/Y (HB2xp67_ASAP7_75t_R)
     1    0.6   26.7   79.3 1038.0 v hold11050/Y (HB3xp67_ASAP7_75t_R)
                             101.1   slack (MET)

The worst receive path is now ``rx2_data[315]``, +66.0 ps at 300 ps,
with 33.9 ps of hold at FF. The stage steps on the timing before its
cells are legalized and routed again, and on the final wires a further
step of one of this path's HB3xp67 would still leave 25.6 ps; up to
one step a path of that kind stays in hand.

The egress outputs gained 28.8 ps without a change on their paths: the
register that the constraints take for the mean clock arrival moved
from ``u_regs.u_regfile.errors[3]`` to ``u_egress.port_data[465]``
(mean 460.885 ps before, 460.868 ps after), and the path to
``eg_valid`` shares more of its clock tree with the new reference, so
its required time rose from 870.0 to 898.6 ps. That figure follows the
choice of reference register, not the egress logic.

======================================  ==============  ==============
Top, final stage                        Commit 1fb7a52  Commit 0a26338
======================================  ==============  ==============
Receive inputs at 390 ps (ps)           -71.6           -24.0
Receive inputs at 300 ps (ps)           +18.4           +66.0
Egress outputs at 370 ps (ps)           -4.9            +23.9
Setup at SS, flow (ps)                  +14.0           +13.7
Hold at SS / FF, flow (ps)              +25.4 / +5.7    +27.6 / +6.8
Global route after repair               60 edges        3 edges
Router violations                       0               0
SLVT, final netlist                     5.5%            5.5%
======================================  ==============  ==============

Sign-off's slack, clock and electrical checks on this layout
(``--only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    setup/func/SS  0.015127 ns, eg_ready to u_egress.port_data[485]$_DFFE_PP_/D
    hold/func/FF   0.00608 ns, u_rx0.lane_data[79]$_DFF_P_/QN to u_rx0.lane_data[13]$_DFF_P_/SI
    port_skew/func/SS/clk  0.013207 ns (at most 0.037035); 0 of 2585 port registers over
    port_skew/func/FF/clk  0.019827 ns (at most 0.037035)

Own checks on this layout pass: equivalence of the top's final netlist
with the RTL, the view and floorplan checks, the routing rule check of
every level (0 markers), the SLVT share (5.5%), utilization (76.0%) and
flat timing::

    flat-timing SS: MET setup 1.7 hold 13.6 edge-setup 38.2 edge-hold 84.3 ...
    flat-timing FF: MET setup 165.2 hold 6.8 edge-setup 333.3 edge-hold 31.8 ...

Whole runs
==========

Lane
----

``signoff run signoff/sre_lane.toml -j 9 --record`` on the lane as
the flow of commit d56ec21 builds it from an empty build folder, the
same layout, byte for byte, as the lane of record port-skew (flow of
commit e344a25): ``final.def`` 91d91e1c..., ``final.v`` eb474fbe...,
``synth.v`` f403ae1e... by SHA-256. It ran from 01:07 to 03:12 on
2026-12-27 and ended::

    SIGNOFF PASS sre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The longest checks were gatesim (7,297 s, 24 of 24 tests at the
synthesized and the final netlist), mutants (6,090 s), the drop check
(6,019 s) and the constraint audit (exceptions, 5,353 s). Excerpts of
its report::

    setup/func/SS        0.021741 ns, cin_valid to u_upstream.rows[2][720]$_DFFE_PP_/D
    hold/func/SS         0.031246 ns, u_ingress.beat_data_q[125]$_DFF_P_/QN to u_ingress.beat_data_q[124]$_DFF_P_/SI
    hold/func/FF         0.009226 ns, the same path
    output_setup/func/SS 0.10514 ns, u_banks.read_data[254]$_DFF_P_/QN to cout_data[254]
    port_skew/func/SS/clk  0.012716 ns (at most 0.037035); 0 of 5333 port registers over
    port_skew/func/FF/clk  0.011133 ns
    slew/func/SS         0 pins over; worst _060009_/A 0.2648 ns (at most 0.32)
    port_buffers         0 ports meet logic with no buffer or pad between
    drop/VDD             0.63014 % (at most 1), 4.41 mV at input8265 (156.411, 86.67)
    drop/VSS             0.62186 % (at most 1)
    deck                 ran 258 rules (on 50 of the die's 250 windows)
    routing/rules        0 violations
    lines, branches      100 %, 100 %
    mutants all          28 of 30 caught (93.3 %); control 18 of 20 (90 %)
    power total          92.89 mW on the run test=workload, mode func, corner TT

Its figures replace the lane's rows of ``runs/signoff.csv`` (setup
0.021741 ns, hold 0.009226 ns, cell area 11,492.5 um2, wire length
678,640 um, power 92.894 mW). The surviving mutants are the two that
the README lists: 6, a bank's read gate's scan enable held at 0, which
no functional test reaches, and 13, a bit of ``slot_release`` that no
legal input reaches.

Top
---

``signoff run signoff/sre_top.toml -j 14 --record`` on this layout,
built from an empty build folder on commit d56ec21 (``final.def``
b7872dab..., ``final.v`` 171fb225..., the same as the scratch build of
commit 0a26338), started at 03:12 on 2026-12-27, after the lane's run
had ended. Every check but the router check ended within 32 minutes::

    PASS  lock size structure placement design crossings rtl parasitics
          electrical slack corners grid equiv bench coverage macros power
          gatesim mutants exceptions clocks constrained sdc lvs
    FAIL  ir           0 of 2 items passed, 755 s
            fail drop/VDD: 15.649 % (at most 2), 110 mV at u_lane3 (140.985, 69.756)
            fail drop/VSS: 15.645 % (at most 2), 110 mV at u_lane0 (140.985, 385.596)
    PASS  drc          3 of 3 items passed, 1868 s
            note: the deck ran on 317 of the die's 1584 windows

The timer's tables of the run (``timing/func/*/sta.tsv``) give setup
+15.1 ps and hold +26.1 ps at SS, and hold +6.1 ps at FF, the figures
of the partial run above. The bench measured a request interval of
114 cycles, and the mutants were caught 27 of 30 times (control 17 of
20), leaving survivors 4, 15, 23, 90, 94 and 108, the same as on commit
a885a2c. Coverage passed, with 8 points left uncovered.

Drop check
----------

Sign-off's drop check gives each lane the 92.89 mW of the lane's run
above and draws that current at one node in the lane's middle. That
node reads 0.5905 V on VDD, while the two M6 edges that meet there
carry 5 and 6 mA. The lanes' supply pins read up to 3.9% on VDD
(0.6727 V) and 5.4% on VSS (37.8 mV), the worst of them on lane 0 next
to its centre column (x = 141 um), and the top's cells beside that
column at the die's north edge read 4.0% and 5.4%. Normalization, with
no run of its own in the build when the check ran, counted 0 W. On
the layout of commit 1fb7a52 (run port-skew), with no whole run of
the lane in that build, the same check read 1.05% and 1.27%. This
is the single-node current of the earlier tool row of the top's drop
check, which that pass had closed. It returns with the lane's run in
the build, and stands in ``signoff/pending`` again.

The project's own check reads the same grid with the same feed points
but draws each partition's current over its supply pins. Its inputs
are this run's cell power and, for normalization, a power-only run
(``signoff run signoff/sre_norm.toml --only power``), which gave
39.174 mW, the figure of normalization's whole run on commit 047e700.
It reads::

    u_lane0       92.894    VDD     132.730    8239   11 M6   12.94   1.848
    u_norm        39.174    VDD      55.963    7140   35 M6   10.23   1.461
    ir-top TT: PASS worst VSS 1.874% (13.12 mV) at u_lane0, VDD 1.848%, VSS 1.874%, limit 2.00%

Here lane 0's worst pin reads 0.6919 V on VDD. ``make ir-total``
reads the top's ``report.json``, which the stopped run did not
write, so it was not run.

Router check
------------

The router check began at 03:14, beside the other checks, on four
threads. The first three strips of its first pass took 40, 79 and 41
minutes (03:14 to 05:54), against 58, 134 and 66 minutes on the layout
of commit 2ae5ee5, and gave 104, 5 and 54 markers. Every one of them
lies within 0.032 um of a line 2.0 um beyond an edge of the checker's
16.996 um tiles, as every marker of that layout did. The check's
second pass is what leaves such markers out, and it was not reached.
The run was stopped at 06:22, 28 minutes into the fourth strip, and wrote no
report.json and no figures. The top's rows of ``runs/signoff.csv`` therefore still come
from an earlier layout. The check's first pass took 5 h 10 min on the
layout of commit 2ae5ee5 (record top-rebuilt-whole-run), so a whole run
of the top does not fit a session. The router check is now a tool row
in ``signoff/pending``, with ``make route-check`` (0 markers on every
level of this build) in its place.

Own checks on this build
------------------------

All on the build of commit d56ec21:

- equivalence of the lane's and the top's final netlists with the RTL:
  EQUIVALENT;
- the floorplan check of each level: passed;
- the routing rule check of each level: 0 markers and 0 unrouted nets;
- the SLVT share: lane 5.4%, norm 19.4% and top 5.5%;
- utilization: lane 67.8%, norm 86.3% and top 76.0%;
- flat timing: SS setup +1.7 ps and hold +13.6 ps, FF setup +165.2 ps
  and hold +6.8 ps;
- the ECO port slack: receive inputs -24.0 ps at 390 ps, egress
  outputs +23.9 ps at 370 ps;
- the scan shift check: 48 chains and 94,596 flops at the top, with
  0 errors, and its negative tests failing as they should;
- the four-state reset check of each level at RTL and gate level:
  passed, and its negative tests failing as they should.

``make flow-gate`` passes on every level. It reads the flow's final
reports, where the top has setup +13.7 ps and hold +27.6 ps at SS and
hold +6.8 ps at FF.

CI
--

``.ci/run`` ran on a fresh clone of commit 0ee5ab5, with an empty home
folder and an empty build folder, from 03:51 to 06:22, and ended
without an error. Its layouts came out the same as this build's
(``final.def`` of each level by SHA-256), its flow gate and routing
rule check passed on every level, and the equivalence of
normalization's final netlist took 5,956 s of its 7,200 s budget.

Not run
-------

The following were not run: the top's router check to its end; the
checks after it (``levels``, ``goals``, ``faults`` and ``record``);
``make ir-total``; and a whole run of normalization in this build. No test was written for the lane's
surviving mutant 6, a bank read gate's scan enable held at 0, which no
lane test reaches with the scan enable high.
