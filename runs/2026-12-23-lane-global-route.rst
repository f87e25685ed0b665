=====================================
Run Record: Lane Clock Tree and Global Route
=====================================

Purpose
=======

The lane at merge width 4 was taken through the clock tree and global
routing, to learn whether it can be routed on M1 to M6 before the top is
routed. Detailed routing starts only with no overflow, so none of these
runs reached it.

Clock tree
==========

The bank clock pins were first taken off the tree and hung on it after, as
is usual for SRAMs on this kit. Each pin sits behind its own clock gate, and
the small gate drove the pin with a 426 ps edge, so the banks ran 280 ps
behind the flip-flops and hold repair needed 13,857 buffers. The pins were
therefore left on the tree, the bank gates were sized up to ICGx4, the tree
was built from LVT buffers with clock wires priced on M5, and skew was
bounded at 30 ps. From the clock tree log::

    141.63  287.66 latency
     57.28 hold skew

The following table gives the tree on the placement of the 105.3 um lane.

======================== ======================
Figure                   After the tree
======================== ======================
Insertion delay          251 to 272 ps
Setup slack, SS and FF   +29.3, +194 ps
Hold slack, SS and FF    +16.3, +6.2 ps
Hold buffers             4,957
Cell area                15,125 um2 (67%)
======================== ======================

Global route
============

Three placements were routed globally. The following table gives the
overflow, from the router's summary lines such as::

    [INFO GRT-9038] Overflow: 236 tracks on 200 gcell edges

=============================== ================= ============= ============
Lane floorplan                  Layer adjustment  Overflow      Setup at SS
=============================== ================= ============= ============
105.3 um core, banks at 0.35    0.25 on all       3,949 tracks  -60.0 ps
105.3 um core, banks at 0.35    0.5 M1 to 0.1 M6  200 edges     -25.3 ps
105.3 um core, banks at 0.20    0.5 M1 to 0.1 M6  744 edges     -41.6 ps
94.5 um core, banks at 0.35     0.5 M1 to 0.1 M6  4,720 edges   not repaired
=============================== ================= ============= ============

Diagnosis
=========

At 105.3 um the overflow lay on the horizontal layers (M2, M4, M6), 183 of
200 edges at x 120 to 160 um along the south edge, where the chain output
pins meet the east end of the south bank row. Moving the bank rows west
(share 0.20) only moved the crowding to the new east end of the rows. The
94.5 um core, which the top's outline of 1.2 tall to 1 wide asks for with
the narrower lane, leaves a band of 38 um between the bank rows, and the
crowding then fills the whole height at x 140 to 160 um, just east of the
banks, where the bank read data of all 16 banks turns into the merge
network.

Decision and next step
======================

The 94.5 um core is kept, because the top's outline target holds with it
(1.22 tall to 1 wide) and the floorplan check passes. The lane's floorplan
must change before it can route: the bank read data needs a wider path
from the bank rows to the network, for example by moving the network
between the two bank rows and the chain pins toward it, or by splitting the
rows so that the network stands between bank groups. That is the next run.

Not checked
===========

No detailed route, router DRC count, extracted timing or fill was made on
any routed database. The finish stage ran only on a copy of a globally
routed database.
