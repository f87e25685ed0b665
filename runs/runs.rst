==================
Tilcara-SRE Runs
==================

The following table lists each run that decided something, with the
commit it ran on and the figures it gave. Times are at SS (0.63 V, 100 C)
in ps; WNS and TNS at placement use ideal clocks, scan flops, clock gates,
5% derates and 22 ps of setup uncertainty. Overflow and router DRC are
blank until the level is routed. A record of each run stands beside this
table.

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

Notes on the columns: WNS is the worst path's slack (a positive figure
means every endpoint meets, and the placer reports WNS 0). Hold at
placement is from the timer with ideal clocks, before any hold repair.
Area is the placed cell area without the banks. The lane at placement
counts scan flops, taps and repair buffers in its cells.
