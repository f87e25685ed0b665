=======================================
Run Record: Partitions with Port Buffers
=======================================

Purpose
=======

Both partitions were rebuilt from synthesis to GDS and views by ``make``
in a clean build folder, at 4 threads (6 in detailed routing), with the
scripts of commit f613545: a buffer on every switching port, exact
partition views, and the reroute rounds that keep the last small round off
M1. Figures are on wires extracted by the final stage, with the
constraints' 5% derates.

Results
=======

The following table gives both partitions before and after the rebuild.
The figures before are those of the databases built at the start of the
session, with the scripts of commit 0030f49 for the lane and 38a8387 for
normalization.

=========================== ============ ============ ============ ============
Figure                      Lane before  Lane after   Norm before  Norm after
=========================== ============ ============ ============ ============
Router violations           0            0            0            0
Setup WNS at SS (ps)        +36.1        +33.0        +15.3        +11.4
Hold WNS at SS (ps)         +31.9        +30.5        +14.7        +8.9
Hold WNS at FF (ps)         +9.2         +9.9         +6.2         +5.4
Port input buffers          none         1,393        none         1,087
SLVT share (final, fill)    5.7%         5.0%         15.0%        29.0%
Utilization (final)         68%          68%          86%          88%
=========================== ============ ============ ============ ============

The scan shift simulation through all eight chains of each partition and
the four-state reset check passed on the new final netlists (``make
scan-shift-sre_lane scan-shift-sre_norm reset-x-sre_lane reset-x-sre_norm``)::

    scan_shift: sre_lane, 8 chains, 16722 flops, 2155 shifts, 526 output checks, 267552 state checks, 0 errors
    scan_shift: sre_norm, 8 chains, 20198 flops, 2589 shifts, 522 output checks, 323168 state checks, 0 errors
    reset_x: 400 cycles after reset, 2400 output checks, 0 not low, 0 unknown

Diagnosis and fixes
===================

Normalization's one violation. Built with the scripts of commit 0030f49,
normalization kept one router violation: every reroute round left a fault at
an input pin of an AOI221x1 on M1 (an open, then a corner spacing). A trial
that flipped the cell made it worse (two opens). Rerouting the net and its
neighbours with M1 closed to new wires routed clean, and the last reroute
round now does that when it holds at most 200 nets.

Port buffers. The lane's whole sign-off run failed its electrical check::

    fail port_buffers: 92 ports meet logic with no buffer or pad between:
         cfg_drain_tag[0], cfg_drain_tag[1], ... and 87 more

The placement stage now buffers every switching port. The buffers are the
smallest usable buffer that the repair picks, BUFx3 in SLVT, which raised
normalization's SLVT share to 29%, under the 35% limit.

Open
====

- No sign-off run has been made on these databases yet.
- The SLVT port buffers could be swapped for LVT where slack allows.
