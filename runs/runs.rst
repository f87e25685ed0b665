==================
Tilcara-SRE Runs
==================

The following table lists each run that decided something, with the
commit it ran on and the figures it gave. Times are at SS (0.63 V, 100 C)
in ps; WNS and TNS at placement use ideal clocks, scan flops, clock gates,
5% derates and 22 ps of setup uncertainty. Overflow and router DRC are
blank until the level is routed. Hold is the worse of SS and FF on
extracted wires once a level is routed. A record of each run stands beside this
table.

The commits of the runs from first-routes to whole-runs (0030f49 to
025218b in the table and the records) are not in the history: the work
they held was committed again, as a whole, in the commits that follow
c65b233, and their layouts were not kept. Their figures stand as the
record of what those runs gave; the rerun of 2026-12-24 (record
rerun) gives every level again from the committed flow.

+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| Run                           | Commit  | Level | Stage reached   | WNS     | TNS    | Hold   | Overflow | DRC | Area (um2) | Cells   |
+===============================+=========+=======+=================+=========+========+========+==========+=====+============+=========+
| first-synthesis               | 3c574ed | lane  | synthesis, W 16 | +0.7    |        |        |          |     | 16,452     | 84,984  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-synthesis               | 14e581a | norm  | synthesis       | +6      |        |        |          |     | 13,463     | 85,021  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-synthesis               | 14e581a | top   | synthesis       | +1.8    |        |        |          |     | 2,783      | 17,423  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-placement               | aee98b7 | lane  | placement, W 16 | -21.1   | -134   |        |          |     | 19,559     | 101,170 |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-placement               | aee98b7 | norm  | placement       | +7.5    | 0      |        |          |     | 15,183     | 87,523  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-placement               | aee98b7 | top   | placement       | -270.3  | -5,746 |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-port-fixes                | ad26464 | top   | placement       | +55.2   | 0      | -8     |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| merge-width-4                 | ec97af5 | lane  | placement, W 4  | +37.0   | 0      |        |          |     | 14,575     | 67,922  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-global-route             | b268584 | lane  | global route    | -25.3   |        | +16.3  | 200 edg. |     | 15,125     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-global-route             | 922a207 | lane  | global route    |         |        |        | 4,720 e. |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| final-placement               | 922a207 | lane  | placement, W 4  | +37.3   | 0      |        |          |     | 14,612     | 68,530  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| final-placement               | 922a207 | norm  | placement       | +17.5   | 0      |        |          |     | 15,466     | 90,716  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| final-placement               | 922a207 | top   | placement       | +57.2   | 0      |        |          |     |            | 25,320  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-floorplan                | 77a617d | lane  | global route    | 0       |        |        | 24 edg.  |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-routes                  | 4ef9686 | lane  | final, extracted| +28.1   | 0      | +4.2   | 49 edg.  | 0   | 11,490     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-routes                  | 4ef9686 | norm  | final, extracted| +0.2    | 0      | +6.3   | 0        | 0   | 17,058     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| first-routes                  | 4c4f4a6 | top   | detailed route  |         |        |        | 206 edg. |7,227|            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-routes                    | ae47daa | top   | final, extracted| (+67.3) |        | +7.5   | 27 edg.  | 68  |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-routes                    | f613545 | top   | final, extracted| -2.1    | -4.3   | +7.2   | 31 edg.  | 59  |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| partition-rebuild             | 7db8fc1 | lane  | final, extracted| +33.0   | 0      | +9.9   |          | 0   | 15,421     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| partition-rebuild             | 7db8fc1 | norm  | final, extracted| +11.4   | 0      | +5.4   | 0        | 0   | 17,522     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-routes                    | 7db8fc1 | top   | final, extracted| +6.1    | 0      | +7.3   | 32 edg.  | 50  |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| whole-runs                    | 975ee75 | lane  | final, extracted| +44.3   | 0      | +8.9   | 4 edg.   | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| whole-runs                    | 975ee75 | top   | final, extracted| +3.5    | 0      | +7.4   | 6 edg.   | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| whole-runs                    | 8ced4e5 | norm  | final, extracted| +8.3    | 0      | +7.3   | 0        | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| whole-runs                    | 025218b | top   | final, extracted| -36.6   | -36.6  | +7.6   | 3 edg.   | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun                         | 3d982f3 | top   | final, extracted| -36.6   | -36.6  | +7.6   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun (trial, strings free)   |         | top   | global route    | -61.1   | -408.6 |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun                         | 6cd83da | top   | final, extracted| +41.0   | 0      | +8.1   | 94 edg.  | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun                         | 96b3268 | lane  | final, extracted| +44.3   | 0      | +8.9   | 4 edg.   | 0   | 11,596     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun                         | 96b3268 | norm  | final, extracted| +8.3    | 0      | +7.3   | 0        | 0   | 17,072     |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun                         | 96b3268 | top   | final, extracted| +41.7   | 0      | +8.1   | 94 edg.  | 0   | 5,365      |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| rerun, sign-off PASS          | f75caee | norm  | sign-off        | +13.8   | 0      | +7.1   | 0        | 0   | 17,072     | 86,072  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-pins, sign-off PASS      | 047e700 | lane  | sign-off        | +51.6   | 0      | +8.9   | 4 edg.   | 0   | 11,596     | 60,229  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-pins (no margin)         | 4dd5a6f | top   | final, extracted| -0.1    |        | +7.5   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-pins (setup margin)      |         | top   | final, extracted| -2.6    |        | +7.5   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-pins (margin, both)      |         | top   | final, extracted| +1.0    | 0      | +7.5   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| lane-pins                     | 6c61e5e | top   | final, extracted| +18.9   | 0      | +7.9   | 13 edg.  | 0   | 5,263      |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-grid-and-cuts (M8 pitch)  |         | top   | global route    | -72.6   | -290   |        | 22 edg.  |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-grid-and-cuts (grid)      |         | top   | final, extracted| +23.6   | 0      | +7.8   | 47 edg.  | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-grid-and-cuts             | 4378250 | top   | final, extracted| +23.6   | 0      | +7.8   | 47 edg.  | 0   | 5,282      |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| top-rebuilt-whole-run         | 2ae5ee5 | top   | sign-off, router| +26.1   | 0      | +6.6   |          | 0   |            |         |
|                               |         |       | check not ended |         |        |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards (first gate)   | 4f1a6b8 | lane  | global route    |         |        |        | 151 edg. |     |            | 59,697  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards                | d435bdf | lane  | final, extracted| +34.4   | 0      | +10.5  | 21 edg.  | 0   | 11,460     | 59,697  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards, sign-off      | d435bdf | lane  | sign-off FAIL   | +42.5   | 0      | +9.6   |          | 0   | 11,460     | 59,681  |
| (ir, electrical)              |         |       |                 |         |        |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards                | d435bdf | top   | final, extracted| +0.7    | 0      | +6.3   | 85 edg.  | 0   | 5,173      | 17,565  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards, sign-off      | d435bdf | top   | sign-off, parts | +1.8    | 0      | +2.9   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| waiting-shards (trial, hold   |         | top   | global route    | -111.5  | -111.5 |        | 25 edg.  |     |            |         |
| keeps 40 ps of setup)         |         |       |                 |         |        |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew                     | f4034eb | lane  | final, extracted| +15.2   | 0      | +10.0  | 74 edg.  | 0   | 11,528     | 59,681  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew, sign-off           | e8f7d37 | lane  | sign-off FAIL   | +16.2   | 0      | +9.4   |          | 0   | 11,528     | 59,681  |
| (electrical)                  |         |       |                 |         |        |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew                     | e344a25 | lane  | final, extracted| +16.9   | 0      | +9.9   | 67 edg.  | 0   | 11,493     | 59,681  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew, sign-off           | e344a25 | lane  | sign-off, parts | +21.7   | 0      | +9.2   |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew                     | a885a2c | top   | final, extracted| +10.8   | 0      | +4.7   | 317 edg. | 0   | 5,287      | 17,565  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew, sign-off           | a885a2c | top   | sign-off, parts | +9.6    | 0      | +3.9   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew                     | b2ff166 | top   | final, extracted| +14.0   | 0      | +5.7   | 60 edg.  | 0   | 5,182      | 17,565  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| port-skew, sign-off           | b2ff166 | top   | sign-off, parts | +10.9   | 0      | +4.8   |          | 0   |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| receive-hold-steps            | 0a26338 | top   | final, extracted| +13.7   | 0      | +6.8   | 3 edg.   | 0   | 5,160      | 17,565  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| receive-hold-steps, sign-off  | d56ec21 | lane  | SIGNOFF PASS    | +21.7   | 0      | +9.2   |          | 0   | 11,492     | 59,681  |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+
| receive-hold-steps, sign-off  | d56ec21 | top   | whole, stopped  | +15.1   | 0      | +6.1   |          |     |            |         |
| (router check not ended)      |         |       |                 |         |        |        |          |     |            |         |
+-------------------------------+---------+-------+-----------------+---------+--------+--------+----------+-----+------------+---------+

Notes on the columns: WNS is the worst path's slack (a positive figure
means every endpoint meets, and the placer reports WNS 0). Hold at
placement is from the timer with ideal clocks, before any hold repair.
Area is the placed cell area without the banks. The lane at placement
counts scan flops, taps and repair buffers in its cells. Setup in
brackets left the paths into and out of the partitions untimed (see the
top-routes record). The trial row of the rerun strung the scan
buffers without holding them through global placement, a state of the
scan and placement scripts between commits 3d982f3 and 6cd83da.
