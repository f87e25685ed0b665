=====================================
Run Record: First Placement
=====================================

Purpose
=======

Every level was placed on its designed floorplan at full size, with scan
flops swapped in after the floorplan and chains stitched by location after
global placement, to find the long paths before the clock tree. Timing is
at SS with ideal clocks, scan flops, clock gates, 5% derates, 10% on the
bank and 22 ps of setup uncertainty. The target was a WNS no worse than
-37 ps (5% of the period) at every level.

Results
=======

The following table gives the figures at commit aee98b7.

=============== ======================== ============ ========= ======== =======
Level           Die (um)                 Placed util. SLVT      WNS (ps) TNS (ps)
=============== ======================== ============ ========= ======== =======
Lane, width 16  285.2 x 106.4            66%          13.9%     -21.1    -134
Normalization   65.3 x 305.1             78%          20.8%     +7.5     0
Top             389.5 x 466.8            10.6% own    6.1%      -270.3   -5,746
=============== ======================== ============ ========= ======== =======

The worst paths at the top, from place.paths::

    scan_in[40] -> u_norm                 1    -270.3
    scan_in[43] -> u_norm                 1    -254.8
    u_lane0 -> scan_out[10]               1    -212.5
    u_regs.u_regfile.cfg_drain_tag -> u_lane3        -57.1
    lists[1] -> lists[31]                            -24.3

The lane's worst paths were ``cfg_drain_tag[1]`` into the ingress (-21.1)
and one compare-exchange stage of the network into the feedback register
(-15.0, 35 paths).

Diagnosis and fixes
===================

The 79 scan port paths carried the functional budget across the die from
the south edge, although scan_en is held at 0 in the functional mode, so
the scan inputs are never captured and the scan outputs carry no data.
They also pulled the timing-driven placement south. False paths from the
scan inputs and to the scan outputs in the functional mode only, each with
its reason, removed them (commit 07d5ac0). The shift mode keeps their
budgets.

One drain tag register drove all four lanes over 400 um. Each lane now has
its own copy, loaded on the same edge (commit ec2fa53). The 32-bit list
counter was split into two halves with a registered carry (commit
ad26464).

=========================== ============= ============
Top at placement            Before        After
=========================== ============= ============
WNS (ps)                    -270.3        0 (+55.2)
TNS (ps)                    -5,746        0
Worst path                  scan_in[40]   drain tag into lane 3
=========================== ============= ============

Fencing the lane's schedule between the bank rows was tried and dropped,
because it made the lane worse (-52.8 to -62.6 ps on that netlist).

Not checked
===========

Hold was not repaired at placement. The top shows about -8 ps of hold at
the AXI4-Lite and receive ports with ideal clocks. The top's figures were
made with the abstracts of the lane at width 16.
