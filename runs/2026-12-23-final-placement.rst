=====================================
Run Record: Placement at Merge Width 4
=====================================

Purpose
=======

Every level was placed again from the committed sources after the merge
width was set to 4, with the lane's core lowered to 94.5 um so that the top
keeps its outline of about 1.2 tall to 1 wide. The top used the views of the
placed width-4 lane and normalization.

Results
=======

The following table gives the placements at commit 922a207, at SS with
ideal clocks, scan flops, clock gates, 5% derates and 22 ps of setup
uncertainty.

=============== ================= ============ ======= ========= =========
Level           Die (um)          Placed util. SLVT    WNS (ps)  Worst path
=============== ================= ============ ======= ========= =========
Lane            241.4 x 95.6      64%          5.6%    0 (+37.3) drain tag into ingress
Normalization   66.5 x 305.1      78%          12.8%   0 (+17.5) exponential partial product
Top             348.1 x 423.6     80% own      1.2%    0 (+57.2) drain tag into lane 3
=============== ================= ============ ======= ========= =========

The floorplan check passed at every level (29 items at the lane), and the
top's outline came to 1.22 tall to 1 wide. From the lane's place.log::

    SLVT 3845 of 68530 cells, 5.6%
    Design area 14612 um^2 64% utilization.

Not checked
===========

The placed WNS is before the clock tree. The lane at this floorplan fails
global routing (record 2026-12-23-lane-global-route), so none of these
placements is yet known to route.
