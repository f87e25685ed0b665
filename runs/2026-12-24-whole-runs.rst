=====================================
Run Record: Whole Sign-off Runs
=====================================

Purpose
=======

Every level was rebuilt by ``make views`` and run whole through
``signoff run`` in the functional and shift modes, one run at a time,
at 8 to 10 cores. The first runs of normalization and of the top found
the faults below. Each fix went into the scripts, every level was
rebuilt from synthesis, and the runs were made again. Figures are at
SS and FF with the constraints' 5% derates, on wires extracted by the
final stage, unless a sign-off report is quoted.

First runs
==========

Normalization, on the database of commit 7db8fc1 (37 minutes)::

    FAIL  structure    fail unread_input: 48 unread inputs not listed: st_data[140], ...
    FAIL  electrical   fail slew/func/SS: 31 pins over; worst scan_en_l1_0/A 0.645 ns (at most 0.32)
    FAIL  gatesim      fail synth/test=workload: ... ERROR cycle 0: egress valid or a credit
                       pulse during reset
    FAIL  drc          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 ...'
                       at (21.20, 28.21) in sre_norm; stock blocks have none
    SIGNOFF FAIL sre_norm (not signed off): 23 passed; failed: gatesim, structure, drc, electrical

The top, on the database of commit 0903c65 with its partitions (45
minutes)::

    FAIL  structure    fail unread_input: 14 unread inputs: s_axi_araddr[0], s_axi_araddr[1], ...
    FAIL  electrical   fail slew/func/SS: 208 pins over; worst u_lane3/scan_en 0.6981 ns
                       (at most 0.16), ... load_slew23883/A 0.775 ns
    FAIL  crossings    fail unlisted/func: 1705 crossings with no [[crossing]] entry
    ERROR routing      error rules: openroad had not finished after 30 minutes
    FAIL  ir           fail drop/VDD: 3.3573 % (at most 2), 23.5 mV at _23094_ (161.379, 117.99)
    FAIL  drc          fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at
                       (338.63, 221.82), (261.97, 250.00), (261.97, 358.81)
    FAIL  levels       fail sre_lane: no run of its own has judged this GDS
    SIGNOFF FAIL sre_top (not signed off): 22 passed; failed: structure, crossings,
        routing, ir, drc, electrical, levels

Diagnosis and fixes
===================

Gate-level reset. The normalization bench judged its outputs at the
first edge of a reset, before a synchronous reset can act, and every
gate-level run failed on the registers' random power-up values. The
bench now judges them from the second edge in reset on, and all 22
gate-level runs pass.

Unread inputs. Normalization does not read the tag and peer fields of
the statistics records (the interface's record table), and the top
ignores address bits 1 and 0 and write data above bit 21, the top of
the widest writable field. Both are listed under ``[[allow]]``.

Scan enable tree. The tree's upper levels were leaf buffers (BUFx4 at
fanout 24), so that one of normalization's drove 15 buffers over its
304 um height. The upper levels are now BUFx12f at fanout 8. At the top,
groups came from serpentine bands, which strung one leaf over 272 um
across separate fences; groups now come from halving the sinks across
their longer side. Each partition's scan_en pin gets a buffer of its
own beside it (its view allows 0.16 ns), and the tree ends in one root
buffer, so that the port drives a single load.

Port buffer in a far fence. A scan input's buffer had joined the bus
interface fence, because its one other neighbour was there, and was
moved across the die from its pin (0.78 ns at its input). A cell with
a port or partition pin more than 5 um from a fence no longer joins it.

M1 stubs. The router had placed M1 wires on both sides of a cell pin,
which widened the pin's M1 past its V0. Signals now route from M2 up
at every level, as the kit's stock flow does, and both partitions still
route with no violation and no overflow.

Partition views. The abstract's growth factor counts in pitches, so
one pitch merged the lane's shapes beside its chain pins into
obstructions five tracks wide, and the top's router broke wide-metal
spacing against them (36 of the 50 violations of commit 7db8fc1, the
other 14 end-of-line faults at normalization's M3 pins). The views now
hold the routed shapes as they are, so the top's M5 and M6 straps ran
into normalization's gaps, since pdngen cuts straps at obstructions;
obstructions over each partition and its halo now stand in while the
grid is built. The exact views carried 11 million M1 shapes into one
strip of the top, where sign-off's router check timed out, and no via
cut, so that the top's V4 on a lane pin came within 33 nm of the
lane's own. M1 and M2, which hold no pin, are now one obstruction over
each partition, and every cut within 0.3 um of a partition's outline
is in its view.

Channel rails. The top's straps stopped with the rows, 1.08 um from the
lanes' north and south edges, so the first and last rows of each
channel had their rails joined to no M5 strap and were fed from the
channel's ends, 240 um away::

    y 117.99  x 0:5.9  40:11.6  80:16.8  120:21.9  160:23.5  200:21.4  240:11.9 mV
    y 118.53  x 0:2.5  40:0.7   80:0.2   120:2.2   160:4.3   200:4.2   240:3.2 mV

The straps now reach 0.18 um past the rows.

Crossings. The bus clock is synchronous with the core clock at half
its rate, which the top's configuration now states as related clocks,
and the reset synchronizers and the scan inputs into the partitions
are listed.

Scan tree placement. After those fixes, normalization's second run
failed electrical on 25 SE pins (worst u_exp.diff_q[199] at 0.417 ns
against 0.32 ns at SS). The tree is built on the scan stage's
placement, and the final placement moved the flops up to 115 um from
their leaf buffer (scan_en_l0_150 at y 67 um, its flops at 115 to
183 um). Where a level sets ``scan_tree_follow`` (normalization and the
top), each tree buffer now moves to the centre of its sinks after
global placement, leaves first. The lane's leaves met the limit as
placed, and the lane's database is unchanged by this (its final DEF
and netlist hash the same).

Second runs
===========

The lane's run on the database of commit 975ee75 (95 minutes, most of
it in compiling the gate-level simulations) passed every check but two
rows of ``signoff/pending`` that no longer had anything under them::

    PASS  electrical   13 of 14 items passed (fail pending/port_buffers: nothing fails under the row)
    PASS  ir           drop/VDD: 0.73871 % (at most 1), drop/VSS: 0.697 %
    PASS  drc          3 of 3 items passed; the deck ran on a sample of the windows
    PASS  mutants      90 % (at least 85), 27 of 30 caught
    figures: setup_slack_ns=0.051605 hold_slack_ns=0.008929 power_mw=92.93 clock_skew_ns=0.037
    SIGNOFF FAIL sre_lane (not signed off): 26 passed; failed: electrical, record

The rows were removed and the lane was run again.

Normalization's third run, on its database of commit 8ced4e5 (the scan
tree following its flops), was signed off::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed (setup +13.8 ps at SS, hold +7.1 ps at FF)
    PASS  ir           drop/VDD: 0.58186 % (at most 1), drop/VSS: 0.53771 %
    PASS  mutants      93.333 % (at least 85), 28 of 30 caught
    figures: power_mw=39.17 clock_skew_ns=0.024 port_skew_ns=0.0098
    SIGNOFF PASS sre_norm: 27 passed; not applicable: frozen, macros, antenna,
        rebuilt, levels, faults, record

The top, rebuilt on that normalization with its own tree left as built
(with the tree following its flops, eg_ready read -76.7 ps at global
routing and detailed routing was not started), routes with no violation
but misses setup at SS on one path, which its repair could not mend::

    -36.6  u_chain3.down_data[25]$_DFF_P_ -> u_rx3.lane_data[72]$_DFF_P_ (SI)
           u_chain3.down_data[25]/QN  35.1 fF  slew 334.9 ps  delay 197.1 ps
           then 14 buffers over 250 um to the receive strip

The path is a scan stitching hop from the chain channel beside
normalization to lane 3's receive strip, timed in the functional mode,
behind a chain register whose QN also drives its functional load. The
chains are to be stitched without hops across fences.

The lane's second run (the stale rows removed, same database) was
signed off::

    SIGNOFF PASS sre_lane: 27 passed; not applicable: frozen, antenna, rebuilt,
        levels, goals, faults, record

The top's whole run on this database was started at the end of the
session. Its slack check had failed as expected when this was written,
and the rest had not ended::

    FAIL  slack  setup/func/SS: -0.052318 ns, u_chain3.down_data[25]$_DFF_P_/QN to
                 u_rx3.lane_data[72]$_DFF_P_/SI; 1 of 20743 endpoints miss

The following table gives each level's final stage before and after
this session's fixes (commit 7db8fc1 against commit 025218b, whose
lane is that of commit 975ee75).

============================ ========== ========== ========== ========== ========== ==========
Figure                       Lane       Lane       Norm       Norm       Top        Top
                             before     after      before     after      before     after
============================ ========== ========== ========== ========== ========== ==========
Router violations            0          0          0          0          50         0
Global-route overflow edges  49         4          0          0          32         3
Setup at SS (ps)             +33.0      +44.3      +11.4      +8.3       +6.1       -36.6
Hold at SS (ps)              +30.5      +29.5      +8.9       +13.6      +29.1      +28.1
Hold at FF (ps)              +9.9       +8.9       +5.4       +7.3       +7.3       +7.6
============================ ========== ========== ========== ========== ========== ==========

The top of commit 975ee75 (normalization before the tree followed its
flops) met setup at +3.5 ps with no violation; the -36.6 ps came with
the new normalization's views, in a placement that differs throughout.

Project checks on commit 025218b (``make flat-timing``, ``make
eco-port-slack``, ``make scan-shift``, ``make reset-x``)::

    flat-timing SS: MISS setup -36.6 hold 13.6 edge-setup 27.2 edge-hold 78.5 skew 199.0
        clk-latency 423.6..575.9 ps
    flat-timing FF: MET setup 172.2 hold 7.3 edge-setup 332.8 edge-hold 17.1 skew 131.4
    eco-port-slack SS: MISS worst -65.2 ps at the ECO budgets (inputs 390, outputs 370 ps)
    scan_shift: sre_top, 48 chains, 94460 flops, 2589 shifts, 29860 output checks, 0 errors
    reset_x: 400 cycles after reset, 5200 output checks, 64 not low, 0 unknown

The scan shift and reset checks ran on the databases of commit 975ee75.
Flat timing's second miss at SS is eg_ready to the egress data
registers (-15.2 ps), whose port budget counts from the mean arrival
over every flop, the partitions' included, where the top's own timing
counts from the top's registers alone.

Not checked
===========

The DRC deck ran on a sample of each level's windows, as sign-off
draws them. The hierarchy was timed on the flow's SPEF only; the
option to time it on sign-off's own extraction was added but not run.
