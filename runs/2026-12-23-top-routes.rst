=====================================
Run Record: Top Clock Tree and Routes
=====================================

Purpose
=======

The top was taken from its floorplan through the final stage at 4 threads
(6 in detailed routing), on the partitions of this checkout (the lane's
final database from the scripts of commit 4c4f4a6, normalization's from
38a8387). Each try below changed what the paths, the clock arrivals or the
router's violation report of the try before called for. The last try in
the table ran the scripts of commit f613545 without its port buffers,
which came after it. Figures are at SS and FF with the
constraints' 5% derates, on wires extracted by the final stage.

Results
=======

The following table gives the top after each try.

============================= ========== ========= ========= ========= =======
Try                           Hold cells Overflow  Router    Setup SS  Hold FF
                              at the     (gcell    violations (ps)     (ps)
                              tree       edges)
============================= ========== ========= ========= ========= =======
First routes (4c4f4a6)        12,332     206       7,227     not extracted
Clock buffers in the fences   9,414      166       8,094     not extracted
Inverters in the fences       11,205     207       163       not extracted
Keep-out over the partitions  11,205     14,207    not run   -53.5 (GR)
Pin strips, no keep-out       11,205     28        32        not extracted
Exact partition views         11,205     27        69        (+67.3)   +7.5
Partition views timed         6,993      9         not run   -189.6 (GR)
Rows 1.08 um from the edges   6,993      31        59        -2.1      +7.2
============================= ========== ========= ========= ========= =======

Setup in brackets left every path into and out of a partition untimed (see
below). The try with the exact partition views was the first with a GDS;
the flat timing of that database read -295.2 ps of setup and -170.1 ps of
hold at SS, which found the fault.

Diagnosis and fixes
===================

Receive strip. The strip's fence kept every cell that joined no group out,
so the tree builder's leaf buffers for the receive registers were legalized
into the channels between the lanes, up to 50 um from their registers::

    clkbuf_leaf_32_clk  BUFx24  47 sinks  slew 139.0 ps  at 21.6 434.2
    clkbuf_leaf_27_clk  BUFx24  49 sinks  slew 132.6 ps  at 22.6 336.7

The receive registers of lane 0 then ended 423 to 482 ps after the root,
against a mean of 421 ps. Clock buffers whose registers all lie in one
fence now move to their registers' centre and join the fence, and the
receive registers end within 23 ps of the mean at SS and 29 ps at FF.

The 2,048 inverters behind the receive registers (the scan flops have only
an inverted output) stood in the channels too, since they belong to no
unit, and each one's wire ran along the lane's west edge to its pin. The
floorplan stage now puts every buffer and inverter whose neighbours belong
to one fence, or are partition pins beside it, into that fence. That took
the router from 8,094 violations to 163.

A keep-out over the partitions on M1 to M6 was tried next. It closed every
horizontal layer over the lanes, so that the clock tree, built without it,
was detoured, and global routing overflowed on 14,207 edges, with a clock
buffer of 194 ps on the way to the register file. It was dropped.

Chain pins. Four pins at the east end of each lane's north and south
edges were walled in by the top's M5 straps, and reached from M7 with
vias whose M6 pads broke end-of-line spacing. Rows and straps now stop
2.16 um short of the partitions' north and south edges, which cleared
those sites.

Partition views. The views' default growth merged the lane's shapes along
its west edge into one M6 obstruction 12 nm from each pin, and the top's
wires on the pins broke spacing. The views now grow shapes by one unit.

Partition paths untimed. The clock tree, route, repair and final stages
loaded both corners of the kit's cells but not the partitions' timing
views, so the tree took the partitions' clock pins for plain sinks, and no
repair saw a path into or out of a partition. Flat timing of the
hierarchy showed it::

    u_norm/u_egress.head_valid (clock at 629 ps) -> u_egress.skid_data[454] (282 ps)
    -295.2   slack (VIOLATED)

The stages now read the views at both corners. The tree then clocks the
partitions' pins 250 to 330 ps ahead of the top's registers, whose mean
arrival rises from 396 to 552 ps at SS. The larger insertion delay widens
the derated gap between the port registers and the mean, so each receive
and bus input needs about 110 ps of hold delay; hold repair may now use the
kit's delay cells, and the cells at the tree fell from over the cap
(14,338) to 6,993.

Chain registers. With rows cut 2.16 um from the lanes' north and south
edges, the 826 chain registers of a channel no longer fit beside their
pins, and one chain path took 550 ps of buffers. The strips are now
1.08 um deep.

Open
====

- 59 router violations in the last try: 58 metal spacing faults between
  the top's wires and partition shapes beside M5 chain pins and M6 edge
  pins, and one end-of-line fault.
- Setup at SS of -2.1 ps on two lane-to-chain paths and one normalization
  output, in the last try.
- The top's database was made by hand, stage by stage, in a folder of its
  own and then copied into the build, with partition views written by a
  script of the same content as the abstract stage; `make` has not yet
  rebuilt the top from this checkout.
