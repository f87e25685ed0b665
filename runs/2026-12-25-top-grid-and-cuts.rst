==========================================
Run Record: Top Grid and Partition Cuts
==========================================

Purpose
=======

The top's whole run of 2026-12-25 (record top-whole-run) and the new
own check of the top's grid found two faults of the top's layout on
commit 6c61e5e: the top's grid drops more than its 2.0% share once each
partition draws its current over its own supply pins, and the top's
vias over the partitions come within 33 nm of the partitions' own cuts.
This record gives the cause of each, the fix, and the top rebuilt with
both fixes. Figures are at SS (0.63 V, 100 C) and FF on wires extracted
by the final stage, the drop at TT, unless a sign-off report is quoted.

Drop of the top's grid
======================

Sign-off's drop check draws each hardened partition's whole current at
one node in its middle, and reads 16.5% there (a tool row). The own
check (``make ir-top``, commit f8bfefe) solves the top's grid with each
partition's current spread over its M6 supply pins, 8,261 nodes for a
lane, at the power of the partition's own run (lane 92.93 mW,
normalization 39.17 mW) and the top's cell power of the whole run. On
the layout of commit 6c61e5e it read::

    ir-top TT: FAIL worst VSS 2.802% (19.61 mV) at u_lane0, VDD 2.653%, VSS 2.802%, limit 2.00%

The worst node lies in lane 0, at the north end of the die. The bump
array had 12 rows from y = 29.2 to 409.3 um, centred on the die, while
lane 0 reaches y = 433.1 um, 24 um past the last row. M9 alone drops
14.0 of the 18.6 mV on VDD over lane 0. The other lanes read 2.05% to
2.09%.

The flow counted the bump rows as the die's height over the pitch
(12), where 13 rows of 16 um pads fit on the die, as the specification
states (11 by 13 there; 10 columns fit, and the specification now says
10 by 13). The flow now counts every row and column whose pads lie on
the die, and the M8 and M9 straps are 1.92 um wide instead of 1.6 um,
under both layers' limit of 2.0 um, at the same pitch and spacing.

The following table gives the own check's result for each step. The
trial rows took the top's cell power of the old layout, with each cell
of the new one that has no row at the average of its master; the
partitions draw 98% of the power.

==============================================  ==========  ==========
Top grid (own check, TT)                        VDD         VSS
==============================================  ==========  ==========
Commit 6c61e5e: 12 bump rows, M8 and M9 1.6 um  2.653%      2.802%
M8 and M9 1.92 um, 12 bump rows                 2.316%      2.464%
M8 and M9 1.92 um, 13 bump rows                 1.850%      1.874%
==============================================  ==========  ==========

With the lanes' 0.74% the sum is 2.61% of the 3% limit. A trial that
halved the pitch of M8 and M9 instead moved the supply pins, the placer
drew every cell anew, and the route stage stopped at -72.6 ps of setup
on global routes, so it was dropped.

Vias over the partitions
========================

Sign-off's DRC, on 317 of the die's 1,584 windows, found five via
spacing markers::

    fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (261.59, 27.18) in sre_top,
         (261.64, 365.68) in sre_top, (238.62, 424.93) in sre_top
    fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (261.68, 27.60) in sre_top,
         (240.16, 423.22) in sre_top

Each lies inside a lane, at a V4 or V5 of a top net: 0.4 um inside the
east edge of lanes 3 and 0 (``_08725_``, ``_08880_``), and 8 um below
lane 0's north edge (``net11``). The top routes over the partitions on M3 to
M6 through the gaps between their wires, which the views hold as
obstructions, but the views held only the cuts within 0.3 um of the
outline. On commit 6c61e5e the top's DEF had 25,370 wire points and vias on
M3 to M6 more than 0.3 um inside a partition, of 1,619 nets, 94% of
them over lane 3 and normalization.

Fix: the views now carry every cut of the partition on V3 to V6 (297,000
in the lane's view, 339,000 in normalization's), and the cuts of V1 and
V2 within 0.3 um of the outline as before. The lane's LEF grew from
19 to 34 MB.

Top rebuilt
===========

The top was rebuilt from its floorplan on both fixes, with the
partitions' layouts unchanged and their views written anew. The
following table compares it with the layout of commit 6c61e5e.

===================================  ===============  ===============
Top, final stage                     Commit 6c61e5e   Rebuilt
===================================  ===============  ===============
Setup, SS                            +18.9            +23.6
Hold, SS / FF                        +25.2 / +7.9     +24.4 / +7.8
Router violations                    0                0
Global route, edges over capacity    13               47
Flat timing, setup SS / FF           -1.7 / +177.7    +4.3 / +184.3
Flat timing, hold SS / FF            +13.6 / +7.3     +13.6 / +7.3
ECO port slack, inputs / outputs     -63.9 / +14.0    -67.4 / -46.0
Utilization                          76.1%            76.1%
Own drop check, VDD / VSS (trial)    2.653 / 2.802%   1.850 / 1.874%
Scan shift, 48 chains                0 errors         0 errors
Reset X, top                         pass             pass
===================================  ===============  ===============

Flat timing now meets at SS, where the egress ready path had missed by
1.7 ps. The egress outputs lost 60 ps of slack at the ECO's output
budget (370 ps) but keep 24.0 ps at the base revision's 300 ps.

Sign-off's DRC (``--only drc``) passed on the rebuilt top, on the same
317 windows as the whole run and on 317 more (``--seed 2``)::

    PASS  drc          3 of 3 items passed, 3380 s
    PASS  drc          3 of 3 items passed, 2940 s     (--seed 2)

The router's checker (OpenROAD's ``check_drc`` on the DEF, with the
new views, on the 2.43 um grid of sign-off's check) was run over the
first strip, x below 87.4 um, in 113 minutes on three threads beside
other runs. It found 52 markers, none at a partition: 50 on single
nets in the column at x = 14.985 um (record top-whole-run), and two
between nets on M2, at x = 18.7 to 19.0 um::

    Corner Spacing   srcs: net:rx1_data[482] net:net12432
                     bbox = (18.6710, 320.9220) - (18.6790, 320.9400) on Layer M2
    Lef58EolKeepOut  srcs: net:_04451_ inst:u_rx1.lane_data\[329\]$_DFF_P_
                     bbox = (18.9950, 293.0760) - (18.9950, 293.0940) on Layer M2

Both are real. The router put an M2 patch of 18 by 18 nm beside a
VIA23 (``RECT ( -23 -9 -5 9 )``), whose corner comes 18.4 nm from the
end of the next net's M2 wire (20 nm needed), or whose end lies within
the keep-out of a flop's pin. The flow's router counts neither. The
strips over the lanes and normalization were stopped unfinished, to
give the whole run the cores.

The partitions' edges east of the first strip were then checked in
bands three grid cells (7.3 um) across, on both layouts. The following
table gives the markers of each band.

=====================================  ===============  ===============
Band                                   Commit 6c61e5e   Rebuilt
=====================================  ===============  ===============
Lanes 0 and 2, east, south and north   not run          0
Lane 1, east / north / south           not run          3 / 5 / 0
Lane 3, east                           0                3
Lane 3, south channel                  24               29
Lane 3, north                          0                1
Normalization, east (egress channel)   12               26
Normalization, south channel           10               9
Normalization, north                   0                0
Normalization, west                    not run          2
=====================================  ===============  ===============

The markers in the south channel are mostly minimum width on M5 in a
line at y = 19.0 um (13 nm pieces of the 24 nm wire), those east of
normalization end-of-line and corner spacing between nets on M2 to M4
in the egress channel, and those north of lane 1 single-net spacing on
a clock net's M5, like the receive strip's. None lies at a partition's
pin or cut. The old layout has the same kinds in the same places, so
they are not from the new views, and the whole run's later strips will
count them over the die. They are the next work on the top: the flow's
router passes all of them, so it needs the sign-off checker's rules,
or a repair pass on the routed database that this checker guides.

Reproduction
============

``make views`` on commit 281ce22, in a build folder copied from the
one of commit 6c61e5e, rebuilt the lane and normalization from their
floorplans to the same final DEF, byte for byte, wrote their views
equal to the trial's, and gave the top the same final DEF as the
trial build judged above, and a GDS that KLayout's ``strmcmp`` found
equal to the trial's.

What was not run
================

The rebuilt top has had no whole sign-off run. The trial rows of the
drop table used estimated cell power for the new cells, and the final
figure of the own check needs the cell power of the rebuilt top's own
whole run.
