=====================================
Run Record: First Routes of Every Level
=====================================

Purpose
=======

The lane (after the floorplan of ``2026-12-23-lane-floorplan``),
normalization and the top were taken through the clock tree, global and
detailed routing, the repair stage on extracted wires and the final stage,
at 4 threads (6 in detailed routing). The partitions' databases were made
with the scripts of commit 4ef9686, before the clock tree and global route
stages read their constraints after the wires (commit 4c4f4a6). The top's
runs used commit 4c4f4a6. Figures are at SS and FF with the constraints' 5% derates, on the
wires extracted by the final stage.

Results
=======

The following table gives the routed partitions.

=========================== ================ ================
Figure                      ``sre_lane``     ``sre_norm``
=========================== ================ ================
Global route, edges over    49, one track    0
adjusted capacity           each
Router violations           0                0
Setup WNS at SS             +28.1 ps         +0.2 ps
Hold WNS at SS / FF         +20.4 / +4.2 ps  +17.5 / +6.3 ps
Setup WNS at FF             +201.5 ps        +195.7 ps
Utilization (final)         67.6%            86.2%
=========================== ================ ================

The top routed globally with 206 edges over the adjusted capacity, and
detailed routing left 7,227 violations, 6,923 of them within 0.6 um of the
lanes' west edges::

    [WARNING DRT-9910] 6856 violations are left after 5 rounds; this call does not close the route.
    [ERROR RCX-0577] 656 faults of the layout; no parasitics are kept.

The repair stage's extraction refuses the shorts, so the top has no final
database, GDS or sign-off run yet.

Diagnosis and fixes
===================

Hold at the port registers. The first final stage read -46 ps of hold at
normalization's input ports (``scan_in[3]`` to ``u_egress.eg_data[183]``).
Port delays count from the mean clock arrival, which the constraints take
when they are read, and the script read them before the extracted wires,
whose clock tree ends 100 ps later. Read after the wires, the same database
met hold by +3.6 ps. The clock tree, global route, repair and final stages
now read the constraints after their wires.

Router access to the banks. The first detailed route of the lane stopped
on 3,120 bank pins with no access point (``DRT-0073``), since the bank
origins lay 12 nm off the M4 tracks. The banks now stand on the M4 and M5
tracks, and their pairs 0.1 um apart, since obstructions 8 nm apart broke
metal spacing (18 violations).

Clocks of the top. The bus clock's tree ended 320 ps before the core
clock's (132 against 452 ps), and 44 paths from the core reset to the bus
registers missed setup by up to 53 ps. Eighteen buffers at the bus clock's
root now end it at 448 ps. The core tree still spreads from 383 to 506 ps,
and the receive registers, in the strip at the west edge farthest from the
clock pin, end up to 100 ps after the mean arrival. Their input ports, whose
minimum delay is zero from the mean, then needed 12,332 hold buffers, and the
strip and the lanes' west pins could not take their wires.

Chain into normalization. With normalization's ``cin_`` pins on its west
edge, 1,179 nets had to cross 1,455 tracks between lane 3 and
normalization. The pins moved to normalization's south edge under a 20 um
south margin, and the egress strip was stretched over the pins of both
revisions, which removed that overflow.

A trial of partition views whose used layers are blocked over the whole
block made the top's global route fail at the lanes' west edges (623% of
capacity), and was dropped.

Open
====

- The top's core clock tree must bring the receive registers to the mean
  arrival, for example with a trunk of its own for the receive strip, and
  the partitions need a keep-out inside their edges, so that their own wires
  leave room at their pins. Then the top can route, and flat timing,
  utilization of the top and its sign-off run can follow.
- The partitions' databases here were made before the clock tree and
  global route stages read their constraints after the wires, so a rebuild
  from commit 4c4f4a6 on gives figures that may differ a little.
