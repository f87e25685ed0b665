=====================================
Run Record: Lane Floorplan for Routing
=====================================

Purpose
=======

The lane at the 94.5 um core overflowed global routing on 4,720 gcell
edges (``2026-12-23-lane-global-route``). These runs changed the lane's
floorplan until global routing left only a few edges over the adjusted
capacity, and took normalization through the same stages.

Diagnosis
=========

Bank ``b`` holds entry ``b`` of every chain beat, and ``cout_data`` is the
read data of all 16 banks. With the banks in one block at 35% of the free
width and the chain pins at 62% to 98% of the north and south edges, every
chain bit and every read bit crossed the 38 um band east of the bank block,
on M2, M4 and M6 alone. The bank rows block M1 to M4, so over them only M6
runs east and west.

Changes
=======

The runs below were made in order, each from floorplan to global route,
at 4 threads. Each row gives the change and the overflow that the router's
first global route left against the adjusted capacity.

================================================== ============== =============
Change                                             Lane overflow  Setup at SS
================================================== ============== =============
Before (94.5 um core, commit 922a207)              4,720 edges    not repaired
Banks under the chain pins, even banks north and   92 edges       -8.5 ps
odd banks south, chain pins on M5 alone at 50% to
94% of the edge
Bank rows 1.62 um from the core edge               32 edges       0
M4 adjustment 0.15, M6 0.0 (M6 is the only         36 edges       0
east-west layer over the banks)
Rows cut between the bank rows and the edge        33 edges       0
Rows cut over 2.16 um                              24 edges       0
================================================== ============== =============

The last 24 edges lie along the south and north strips at x 138 to 165 um,
each one track over the adjusted capacity, and the router's summary
says that real tracks are free on every one of them::

    [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.

The route stage therefore lets the lane start detailed routing with up to
40 such edges (``route_overflow_edges``), and every other level with none.

Normalization overflowed on 5 edges along its west edge, where the wires
of the ``cin_`` pins run along the edge. A strip of 0.81 um with its rows
cut along that edge and M3 and M5 adjustments of 0.1 took it to none, and
it routed in detail with 9 violations in one spot on M3, which one round of
rerouting of the five nets in them cleared.

The first detailed route of the lane stopped at once::

    [ERROR DRT-0073] No access point for u_banks.g_bank\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_64x64). 3120 pins have none

The bank's pins are 24 nm squares on M4 at a 96 nm pitch, and the bank
origins lay on the site grid, 12 nm off the M4 tracks. Each bank is now
moved east and away from the core edge, by at most one track, onto the
place where its pins lie on the M4 and M5 tracks.

Not checked
===========

The overflow figures are from the router's first global route, before
repair on global routes. Timing here is on estimated wires.
