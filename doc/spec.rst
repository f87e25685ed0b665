=========================
Tilcara-SRE Specification
=========================

.. sectnum::
   :suffix: .

Design
======

Function
--------

Tilcara-SRE is the sampling reduction engine of one scale-up endpoint. On
each decode step up to 16 tensor-parallel peers send the sorted top 64
logits of their vocabulary shard, with the shard's maximum and its sum of
exponentials. The block forms the global top 64 of those lists, normalizes
them against the global maximum and the rescaled sum of exponentials, and
streams the 64 entries with their probability, cumulative probability and
top-p flag onto one egress port. The accelerator carries two blocks, one per
endpoint.

The block is built in ASAP7 with a core clock of 740.7 ps (1.35 GHz at the
SS corner, 0.63 V, 100 C). It was planned at about 280,000 cells, and the
first synthesis gives 343,509 with the lane placed four times (section 9.1).
It holds 64 SRAM macros. The merge width is 4 (section 1.3), so a request
of 16 peers may take up to 256 cycles, and the sustained workload takes 114.

The peers arrive over four receive ports, each a 512-bit credit-based
stream. Peer ``p`` always uses port ``p mod 4``, and port ``k`` feeds merge
lane ``k``. Each lane merges the shards of its own peers into a local top
64, merges that list with the list of the lane above it, and passes the
result down a chain. The last lane holds the global top 64 and hands it to
normalization, which writes the egress beats. The ports, registers and
formats are specified in the Tilcara-SRE Interface Specification.

Levels
------

The block is hierarchical. Each level is synthesized, laid out and signed
off on its own, and the lane is hardened once and placed four times. The
following table lists the levels.

============== ============ ============================ ============== ==========================
Level          Module       Instances in ``sre_top``     Planned cells  Cell setting of the limits
============== ============ ============================ ============== ==========================
Top            ``sre_top``  (the top itself)             25,000 own     50,000
Merge lane     ``sre_lane`` ``u_lane0`` to ``u_lane3``   48,000 each    96,000
Normalization  ``sre_norm`` ``u_norm``                   65,000         130,000
============== ============ ============================ ============== ==========================

The planned total is 4 x 48,000 + 65,000 + 25,000 = 282,000 cells. The cell
setting is twice each estimate and is a loose ceiling. Each level must also
stay near 100,000 synthesized cells, which is the most that sign-off fits in
one level on the build machine. The first synthesis is the point at which the
architecture of a larger level is revisited.

Both revisions ship. The base revision is signed off under the
configurations ``signoff/NAME.toml``. The ECO revision (section 10) has the
configurations ``signoff/NAME_eco.toml`` for every level, which include the
same locked limits and add a ``[frozen]`` table and the ECO's own targets.

Sizing parameter
----------------

The merge width ``MERGE_W`` is the number of entries that the merge network
takes from one run per cycle. It is set in the shared package
(``rtl/common/sre_pkg.sv``) and accepted at 4, 8 and 16 (a power of two).
The request interval is at most 1024 / ``MERGE_W`` cycles. The number of
banks stays 16 per lane at every width, and the chain and egress formats do
not change. The following table gives the quantities that follow from the
width, with the lane's cells in the first synthesis at each width.

============================= ======== ======== ========
Quantity                      W = 4    W = 8    W = 16
============================= ======== ======== ========
Request interval (cycles)     256      128      64
Network inputs (2W)           8        16       32
Compare-exchange stages       3        4        5
Blocks per 64-entry list      16       8        4
Block mux width (bits)        200      400      800
Banks read per block          4        8        16
Lane cells, first synthesis   60,440   66,616   85,106
============================= ======== ======== ========

The width is chosen within 4 to 16 after trial synthesis, as the one whose
lane comes nearest the planned 48,000 cells, and no logic is added to reach
a size. The plan took 16, and the design point is 4. The committed build at
``MERGE_W`` = 4 gives 60,245 lane cells
(``runs/2026-12-23-first-synthesis.rst`` and
``runs/2026-12-23-merge-width-4.rst``). The request interval limit at 4 is
256 cycles. The top-level testbench's sustained workload measures 114 cycles
(``bench_request_interval_cycles`` = 114 at ``bench_merge_width`` = 4, a
product of 456 against the limit of 1024), and the lane testbench measures
113 cycles.

Units
=====

The RTL holds one module per file, named after the module. SRAMs, clock
gates and synchronizers stand behind wrappers in ``rtl/common``
(``sre_sram_64x64``, ``sre_clock_gate`` and ``sre_sync``), and the project
holds its own behavioural model of the SRAM on the pins of its LEF. The
following table lists the units of each level, the hardest first.

============== ======================== =========================================================================
Level          Unit                     Function
============== ======================== =========================================================================
Lane           ``sre_lane_merge``       Run-select decision, block fetch, network feedback, stop after 64 entries
Lane           ``sre_lane_bitonic``     Bitonic merge of 2 x ``MERGE_W`` inputs (8 at 4), one stage per cycle
Lane           ``sre_lane_banks``       16 bank wrappers, write-port arbitration, run slot table
Lane           ``sre_lane_ingress``     Ingress buffer sized by the credits, header checks, key formation
Lane           ``sre_lane_sched``       Merge schedule of each request, admission, statistics credits
Lane           ``sre_lane_upstream``    Chain credit and four-row upstream buffer
Lane           ``sre_lane``             Lane level
Normalization  ``sre_norm_stats``       Reduction of maxima and rescaled sums, reciprocal of Z
Normalization  ``sre_norm_exp``         Eight exponential units (``sre_norm_exp_unit``)
Normalization  ``sre_norm_to_fixed``    FP32 to signed fixed point
Normalization  ``sre_norm_scale``       Eight multipliers by 1/Z
Normalization  ``sre_norm_cumsum``      Prefix sums, cumulative carry, top-p flags
Normalization  ``sre_norm_egress``      List buffer, egress buffer and chain credit
Normalization  ``sre_norm``             Normalization level
Top            ``sre_rx_retime``        Receive-port input registers and credit return (4 copies)
Top            ``sre_chain_link``       Link registers between lanes and into normalization
Top            ``sre_stats_link``       Statistics link registers (4 copies)
Top            ``sre_egress_retime``    Egress output registers and skid buffer on registered ready
Top            ``sre_axil_front``       AXI4-Lite front end on ``axi_clk``
Top            ``sre_axil_regfile``     Register file, drain control and status on ``clk``
Top            ``sre_axil_regs``        Front end and register file together
Top            ``sre_reset_sync``       Reset synchronizers of both clock domains
Top            ``sre_top``              Top level
============== ======================== =========================================================================

Data flow
=========

Shards and keys
---------------

A shard is one header beat followed by eight data beats. The header holds
the request tag, the peer number, the shard maximum and the shard sum of
exponentials. Each data beat holds eight entries of an FP32 logit and a
32-bit local index. The shard is sorted so that its keys (below) never rise,
which for finite logits and token IDs below 2^18 is logit order, highest
first, with ties in ascending local index. Each port delivers the shards of
one request before any shard of the next, and the ingress checks the tag
sequence and the peer numbers against the peer count ``P``. Ports are not
aligned with each other, so one port can run several requests ahead of
another.

The ingress turns each entry into a 50-bit key. The upper 32 bits hold the
logit in an order-preserving form and the lower 18 bits hold the inverted
global token ID, so that equal logits rank the lower token first. The token
ID is the peer's shard base (a register) plus the local index. Special
values of the logit and of the index are handled at this point, as the
Tilcara-SRE Interface Specification states. From the ingress to the egress
only the key travels, and every later stage recovers the logit and the
token from it.

Chain
-----

Each lane writes every shard into its banks as a run of 64 keys. It merges
its four runs as a tree (runs 0 and 1, runs 2 and 3, then the two results)
into its local top 64. It then merges that list with the upstream list of the
same tag, writes the result back, and sends it down the chain as four
consecutive beats of 16 entries. Lane 0 has no upstream and merges with an
empty list. Lane 3 sends the global top 64 into normalization. Every chain
list carries its tag, and a lane whose upstream list has another tag than its
own request sets a status event and merges the list anyway.

A lane whose number is ``P`` or more has no peer. It admits requests in tag
order without shards, reserves an upstream slot for each, and passes each
upstream list on unchanged with its tag. Without this rule a lane with no
peer would never grant a chain credit, and the chain would stop. Such a lane
takes its expected header tag from the tags it passes on, so a lane that
gains a peer when ``P`` grows expects the current tag.

Each lane also sends one statistics record (tag, peer, maximum, sum) per
shard to normalization on a narrow link of its own. The link has four
credits per lane, one per request. A lane needs a credit to admit a request
that has shards, and normalization returns it when it has read that lane's
records of the tag.

Progress
--------

The chain cannot block for lack of buffer space. A lane reserves the
upstream slot of a request when it admits the request, so it can always
accept the upstream list of its oldest waiting request once its upstream
buffer is free. Lane 0 needs no upstream list, so by induction down the chain
lane 3 can always complete its oldest request. Normalization accepts that
list as soon as the statistics of its tag are complete, and those records
were sent when the lanes admitted the request, because a statistics credit
was needed to admit it.

Memories and run slots
======================

Banks
-----

Each lane holds sixteen 64 x 64 1R1W banks (``fakeregfile_64x64``), so the
block holds 64 macros. A bank is 8.36 um by 28.0 um, a footprint of 234 um2,
and the 16 banks of a lane cover 3,745 um2. One word holds one entry (the
50-bit key and a valid bit). Entry ``j`` of a run lies in bank ``j mod 16``
at row ``j / 16`` of the run's slot, at every merge width. A run of 64
entries therefore occupies four words in each of the 16 banks, a block of
``MERGE_W`` entries is one row in ``MERGE_W`` adjacent banks, and a chain
beat is one whole row.

Both bank clocks (``rclk`` and ``wclk``) come from ``clk`` through a clock
gate in the bank wrapper, which is closed while the bank is idle. Every bank
is read into a register at its output before any logic. The macro's Liberty
view is typical only, with a clock-to-data time of 218 ps and setup and hold
of 50 ps, and the 10% derate of such views applies at sign-off. Every timing
figure of a path through a bank is therefore an estimate.

Run slots
---------

The 64 words of each bank give 16 run slots of four rows, so slot ``s`` uses
words ``4s`` to ``4s + 3``. The following table gives the slots that one
request of four shards holds in a lane.

=============================================== ===========
Phase of the request                            Slots held
=============================================== ===========
At admission (reserved for the whole request)   7
During the local merges, at most                7
While waiting for its upstream list             3
Upstream slot, reserved from admission          1 of the above
=============================================== ===========

The seven slots are the four inputs, the two first results and the upstream
list. A lane admits the first shard of a request only when slots for the
whole request are free, and it reserves the upstream slot at that time. Since
16 = 3 x 3 + 7, the slots would let a lane hold three requests waiting for
their upstream lists while it builds a fourth. The scheduler admits at most
three requests that lack their upstream list, the one being built included,
which leaves one request's slots spare. A lane that runs further ahead stops
returning receive credits instead of taking a slot that its upstream list
will need. The four statistics credits per lane allow the same depth.

The lane keeps a quota for every request, which is the most slots it can
still hold from its present step on, and admits a request only when the
quotas and the new request's own fit in 16. The quota falls as merges
complete. A request that waits for its upstream list counts its local result
and the upstream slot, and only the oldest request also counts the slot of
its chain result. A younger one takes that slot from spare room when it
issues its chain merge. Lane 0 has no upstream, so a request of four shards
needs at most six slots there, and requests with fewer shards need fewer.

Admission also stops when the block is disabled. When ``enable`` clears, the
newest tag that any lane with a peer has admitted sets the drain point. Every
lane keeps admitting until it has admitted that tag, then stops, so that no
request is left in flight. Shards still waiting in the ingress buffers are
not in flight, and they wait there for the block to be enabled again.

A write to ``PEERS`` applies to every request admitted after it, the shards
already waiting in the ingress buffers included. Shards that wait on a port
that has no peer under the new count are discarded, and their credits are
returned. Every entry of a shard uses one base, the one in force when its
header arrives or when its request is admitted (free).

Lanes without a peer never get the enable. They admit up to the drain tag,
which follows the furthest lane with a peer, so they never reserve a tag that
no sender has started. Each lane has its own copy of the drain tag, and all
copies are loaded on the same edge.

Pipeline and schedule
=====================

Merge pipeline
--------------

A merge of two runs that keeps the top 64 produces 64 / ``MERGE_W`` blocks
and reads up to two more, because the next block of both runs is held. At
``MERGE_W`` = 4 that is 16 blocks and up to 18 reads. The run-select unit
makes one decision per cycle. It compares the registered leading keys of the
next blocks of the two runs, advances the chosen run, and steers a block mux
of 50 x ``MERGE_W`` bits (200 bits at 4) into the network's input queue.
This sequence depends on the runs alone, not on the network's output.

The network merges each selected block with the feedback block, which is the
lower half of the previous pass of the same merge. It is pipelined with one
compare-exchange stage per cycle, because one stage takes about 400 ps in LVT
at the SS corner. At ``MERGE_W`` = 4 the network is an 8-input merge of three
stages followed by one delay register, so a merge issues one pass every four
cycles and the network serves up to four merges in rotation. At
``MERGE_W`` = 16 it has five stages, a merge issues one pass every five
cycles, and up to five merges rotate. The two local merges of the first tree
level are independent, and consecutive requests overlap.

Two loops bound the lane's clock. The run-select loop holds one 50-bit
compare and the select register, which is replicated once per entry slice so
that each copy drives a local mux. The feedback loop runs through the network
and is broken by the stage registers. Normalization has one loop, the
cumulative-probability carry, which holds one adder.

Budget per request
------------------

The following table gives the work of one lane per request at
``MERGE_W`` = 16, the planned width, against its interval of 64 cycles. Port
use is counted per bank port, with a half-row write taking the write ports of
eight banks.

=========================== ======================================== ==========================
Item                        Count per request                        Use of 64 cycles
=========================== ======================================== ==========================
Receive beats per port      4 headers, 32 data beats                 36 cycles (56%)
Merges                      3 local, 1 chain                         16 passes of 64 (25%)
Bank reads                  24 rows for merges, 4 for chain beats    28 per port (44%)
Bank writes                 32 half rows from the ingress,           36 per port (56%)
                            12 rows of write-back, 4 of chain
                            result, 4 of upstream list
Chain link                  4 beats                                  4 cycles (6%)
Statistics link             4 records                                4 cycles (6%)
Egress (block)              8 beats                                  8 cycles (13%)
=========================== ======================================== ==========================

At the lower widths the interval grows as 1024 / ``MERGE_W`` while the
receive beats and the rows written stay the same, and the network passes grow
in proportion to the interval. Every share in the table is therefore at its
highest at ``MERGE_W`` = 16, and the design point of 4 has more margin. The
simulator gave 58 cycles per request on one lane at ``MERGE_W`` = 16, after
the second merge of the first tree level was allowed to follow the first. At
the design point of 4 the limit is 256 cycles, the lane testbench measures
113 cycles and the sustained workload run of the top-level testbench
measures 114 (section 11).

Bank write ports
----------------

The bank write ports are shared by the ingress, the write-back of merge
results and the upstream list. Write-back has priority. The ingress buffer
absorbs the wait and holds back receive credits. Upstream list beats arrive
on four consecutive cycles and go first into a four-row upstream buffer,
which drains into the reserved slot on cycles that write-back leaves free. A
lane grants a chain credit only when that buffer and the reserved slot are
both free, so no beat of a list is lost to a write-back.

Normalization
=============

Normalization reduces the statistics records of the ``P`` peers of a tag to
the global maximum ``M`` and the rescaled sum ``Z``, which is the sum over
peers of the shard sum times exp(shard maximum - ``M``). It then computes
1/``Z``. Records are reduced in tag order, and up to four tags per lane are
stored.

Normalization grants the chain credit for the next tag only when that tag's
``M`` and 1/``Z`` are ready and all eight beats of the previous list have left
its egress buffer. Lane 3 sends a list only with that credit, so every list
is accepted on arrival and finds no earlier beat waiting. From the first
chain beat at normalization's input to the first egress beat at its output
the latency is fixed at ``L`` cycles, whatever the data, the arrival order of
the peers, the merge width and the later state of ``eg_ready``. ``L`` must be
at most 20, because the request tracker of the accelerator schedules egress
by it, and it is set at 17 as ``NORM_LATENCY`` in ``sre_norm``. The latency
is 17 cycles at normalization's ports and 18 cycles at the egress pins,
because the top's egress register adds one.

The following table gives the pipeline of normalization, counted from the
cycle of the first chain beat.

=================== ==================================================================
Cycle               Step
=================== ==================================================================
0                   Chain beat written into the list buffer
1                   First eight entries read, logits recovered and converted
2                   Difference to ``M`` and clamp
3 to 9              Exponential
10 to 12            Product with 1/``Z``, shift and rounding
13 to 15            Prefix sums and cumulative carry
16                  Saturation, flags and entry format, write into the egress buffer
17                  First beat presented at normalization's ``eg_`` pins
=================== ==================================================================

The credit rule spaces lists at least 27 cycles apart when ``eg_ready``
stays high. The statistics unit needs 2P + 17 cycles per tag (49 at
``P`` = 16) once every record of the tag is present, and a further 27 cycles
for the reciprocal, which overlap the next tag. A request of 16 peers
therefore fits the interval at every width, 256 cycles at the design point
of 4 and 64 cycles at 16. The simulator measured 48 cycles per
list at ``P`` = 16 with records and lists sent as fast as the credits allow.

Each entry gets its probability exp(logit - ``M``) / ``Z``, its cumulative
probability over the list so far, and its top-p flag, which is set when the
cumulative probability before the entry is below the top-p value. The
top-p register is sampled once per list, when its first chain beat is
accepted. The fixed-point formats and the error bound are given in the
Tilcara-SRE Interface Specification.

Clocks, resets and modes
========================

Clocks
------

The block has two clocks on their own pins. The following table defines
them.

=========== ============= =========== =========== ==========================================
Clock       Pin           ``func``    ``shift``   Relation
=========== ============= =========== =========== ==========================================
Core        ``clk``       740.7 ps    10 ns       Master
AXI4-Lite   ``axi_clk``   1481.4 ps   10 ns       Synchronous, rising edges aligned with
                                                  every second rising edge of ``clk``
=========== ============= =========== =========== ==========================================

The AXI4-Lite front end runs on ``axi_clk``, as the bus does, and the
register file runs on ``clk``. Paths between the two domains are timed as
synchronous single-cycle paths, so the clock tree of the top balances both
trees to one insertion delay. The uncertainty is 22 ps for setup and 8 ps for
hold in every mode, and the paths between the two clocks add 20 ps to both
for the skew allowed between the ``clk`` and ``axi_clk`` pins. Setup is
checked at the SS corner and hold at both the SS and the FF corner.

Resets
------

Each domain has its own active-low reset input, ``rst_n`` for the core and
``axi_rst_n`` for the bus side. Each is asserted asynchronously, synchronized
in ``sre_reset_sync``, and distributed as a synchronous reset, because ASAP7
has no scan flip-flop with an asynchronous reset. The partitions receive a
synchronized ``rst_n`` through registers of the top. Control state is reset
and datapath registers are not. Both clocks must run during either reset.
The effect of each reset alone and the minimum lengths are given in the
Tilcara-SRE Interface Specification.

Modes and scan
--------------

The ``func`` mode holds ``scan_en`` at 0 and the ``shift`` mode holds it at
1, both by case analysis. Flip-flops are scan flip-flops (SDFH, which has
only QN, so chains invert). Every chain stays in one clock domain, starts and
ends at the ports of its level, and never ends on the first stage of a
synchronizer. The flip-flops of the reset synchronizers have an asynchronous
clear and no scan twin, so they stay off the chains. Each level has eight
chains, so the top has 48 (top chains 0 to 7, shared between ``clk`` and
``axi_clk`` by flop count, then lanes 0 to 3 with eight each, then
normalization). Chains are ordered by location after a first global
placement, and ``scan_en`` reaches every scan flip-flop over a buffer tree.
Clock gates are ICG cells with their test enable on ``scan_en``.

Constraints
-----------

Each level has one constraint file per mode, and every port budget counts
from the mean clock arrival at the port registers. The timing exceptions are
the one on the resets and, at the top in ``func`` mode, the false paths on
the scan ports. The following table gives the rules that the constraints
follow.

+------------------------+------------------------------------------+--------------------------------------+
| Item                   | Rule                                     | Reason                               |
+========================+==========================================+======================================+
| Clocks                 | Both created on their pins and timed     | A clk launch at 740.7 ps is captured |
|                        | together, with no clock groups,          | by axi_clk at 1481.4 ps, and an      |
|                        | multicycle or false paths between them   | axi_clk launch at 0 by clk at 740.7  |
|                        |                                          | ps                                   |
+------------------------+------------------------------------------+--------------------------------------+
| Propagated clocks      | Set on every clock after the clock tree  | Before the tree, clocks are ideal    |
+------------------------+------------------------------------------+--------------------------------------+
| Derates                | 0.95 early and 1.05 late on cell and net | The 5% OCV of sign-off               |
|                        | delay, at every level                    |                                      |
+------------------------+------------------------------------------+--------------------------------------+
| Bank derate            | Cell delay 0.90 early and 1.10 late,     | The bank's view is typical only. An  |
|                        | checks 1.10 on both sides                | early check derate below 1 would     |
|                        |                                          | help the check, so it is 1.10 on     |
|                        |                                          | both sides                           |
+------------------------+------------------------------------------+--------------------------------------+
| Top drivers and loads  | Inputs driven by BUFx4 (LVT), outputs    | A chip-level link buffer, about 50   |
|                        | loaded with 10 fF                        | um of wire at 0.173 fF/um and a      |
|                        |                                          | receiving input of about 1 fF        |
+------------------------+------------------------------------------+--------------------------------------+
| Partition drivers and  | Inputs driven by BUFx2 (LVT), outputs    | A top register or its buffer, 20 um  |
| loads                  | loaded with 4 fF                         | of wire (3.5 fF) and a flip-flop     |
|                        |                                          | input (0.5 fF)                       |
+------------------------+------------------------------------------+--------------------------------------+
| Timing views           | Written without the drivers              | A view written with them counts the  |
|                        |                                          | driver into every arc, about 25 ps   |
+------------------------+------------------------------------------+--------------------------------------+
| Resets                 | ``rst_n`` and ``axi_rst_n`` get a        | They are asynchronous, and the       |
|                        | maximum delay of 740.7 ps to their       | synchronizers resolve their release  |
|                        | synchronizers and no hold check          |                                      |
+------------------------+------------------------------------------+--------------------------------------+
| Shift mode budgets     | 2,000 ps in and out on every port        | A fifth of the 10 ns shift cycle for |
|                        |                                          | the tester                           |
+------------------------+------------------------------------------+--------------------------------------+
| Scan ports of the top  | False paths from ``scan_in`` and to      | ``scan_en`` is held at 0, so scan    |
| in ``func`` mode       | ``scan_out``                             | inputs are never captured and scan   |
|                        |                                          | outputs carry no data                |
+------------------------+------------------------------------------+--------------------------------------+

Synthesis of the top sees the partitions as black boxes, so the top's share
of each partition path is checked at sign-off of the top against the
partitions' timing views.

Floorplan
=========

Outline and strips
------------------

The outline is about 1.2 tall to 1 wide, and data flows from west to east.
The four lanes are horizontal strips stacked north to south in port order,
10 um apart and 12 um from the west edge. All four are placed R0, so that the
``cout_`` pins on the south edge of each lane sit over the ``cin_`` pins on
the north edge of the next lane, at the lane's east end. Normalization is a
column 10 um east of the lanes and 5 um above the south edge, over the
southern and middle thirds of the height. The chain and statistics link
registers of the top are placed in the channels, between the lanes' chain
pins and at the west edge of normalization. The following table gives the
regions of the first floorplan, which rests on the first synthesis of each
level at ``MERGE_W`` = 16. The planned column gives the figure before that
synthesis. The die is that of the first floorplan, in which the top is still
placed, and it follows the lane at the next floorplan of the top.

================================== ============================================ ================ ==================
Region                             Position                                     Planned          First floorplan
================================== ============================================ ================ ==================
Die                                                                             307 x 372 um     390.4 x 466.9 um
Receive retiming strip             West edge, full height                       12 um wide       12 um wide
Lanes 0 to 3 (core)                Strips north to south in port order          221 x 80 um      275.4 x 105.3 um
Channels                           Between partitions                           10 um            10 um
Normalization (core)               East of the lanes, southern and middle       52 x 248 um      71.3 x 304.0 um
                                   thirds
Egress strip                       4 um east of normalization, centred on the   12 um wide       12 um wide
                                   line between the middle and southern thirds
AXI4-Lite front end and registers  North-east corner, hung from the north edge  by cell area     by cell area
North and south margins            Above and below the lane stack               none             5 um each
================================== ============================================ ================ ==================

The height is 4 x (105.3 + 1.08) + 3 x 10 + 2 x 5 = 465.5 um of core, where
1.08 um is the two margins of a partition, and it rounds to 465.8 um on the
rows. The width is the receive strip, a lane, a channel, the normalization
column, the gap, the egress strip and 2 um of margin, which gives 389.3 um of
core. The lane height of 105.3 um is the one that solves height over width =
1.2 for the synthesized areas, and the normalization column then ends at
66.6% of the height. The plan's die of 307 x 372 um rested on 48,000 cells a
lane. The first synthesis gave 1.8 times that at ``MERGE_W`` = 16 and 1.26
times at the design point of 4. The heights are settings
of the partitions' layout and are recomputed whenever a synthesis moves a
level's area by more than a few percent.

The lane at ``MERGE_W`` = 4 has a core of 215.73 x 105.30 um and a die of
216.81 x 106.38 um, with a starting utilization of 56% and 64% after
placement (``runs/2026-12-23-first-placement.rst``). The die of the top is
recomputed from this lane at the next floorplan of the top, and the lanes
narrow by about 60 um.

The egress strip and the register fence are inclusive regions, each as tall
as its cells need at 50% density.

Egress strip
------------

The egress registers and port buffers stand in the strip east of
normalization, centred on the line between the middle and southern thirds of
the height. Normalization's ``eg_`` pins cover 25% to 75% of its east edge,
which is centred on the same line. The base revision has the egress pins on
the middle third of the east edge and the ECO moves them to the southern
third in the same order. From the centre line of the strip every pin of
either position is within a third of the die height (155.6 um), so one
placement of the strip serves both revisions and no register moves in the
ECO.

Pins and edges
--------------

Pins are placed in bit order, spread evenly over a stretch of an edge, and
alternate between two layers, M4 and M6 on the west and east edges and M5
and M3 on the north and south edges. The following table gives the pins of
the top. Stretches are shares of the edge from its south or west end.

============================ ======= ======= ==================================== =================
Interface                    Pins    Edge    Stretch                              Pitch on a layer
============================ ======= ======= ==================================== =================
Receive port K (0 to 3)      515     West    Lane K's side less 2% at each end,   0.40 um
                                             port 0 northmost
Egress                       523     East    34% to 66% (ECO: southern third)     0.57 um
Clocks and resets            4       North   44% to 52%
AXI4-Lite                    106     North   78% to 99%
Scan                         97      South   5% to 95%
============================ ======= ======= ==================================== =================

A receive port spreads 515 pins over about 102 um, 258 of them on M4, which
is one M4 track in eight. The egress spreads 523 pins over 149 um, one M4
track in twelve. The following table gives the pin groups of the partitions.

=============== ======= ============ ===================================================
Level           Edge    Stretch      Ports
=============== ======= ============ ===================================================
``sre_lane``    West    3% to 97%    ``rx_valid``, ``rx_sop``, ``rx_credit``, ``rx_data``
``sre_lane``    North   50% to 94%   ``cin_*`` (M5 alone)
``sre_lane``    South   50% to 94%   ``cout_*`` (M5 alone)
``sre_lane``    East    5% to 40%    ``st_*``
``sre_lane``    East    45% to 55%   ``clk``, ``rst_n``, ``scan_en``
``sre_lane``    East    58% to 95%   ``cfg_*``, ``sts_*``, ``scan_in``, ``scan_out``
``sre_norm``    West    1% to 40%    ``cin_*``
``sre_norm``    West    44% to 96%   ``st_*`` by lane, lane 3 southmost
``sre_norm``    East    25% to 75%   ``eg_*``
``sre_norm``    North   10% to 95%   ``cfg_*``, ``sts_*``, ``clk``, ``rst_n``, scan
=============== ======= ============ ===================================================

The ``cin_`` and ``cout_`` groups of the lane use the same stretch and layer
order, so each ``cout_`` pin lies within 0.01 um of the x of its ``cin_``
partner in the next lane. The floorplan check holds this.

Banks in a lane
---------------

The 16 banks stand in a north and a south row of eight under the lane's
chain pins. Bank ``b`` holds entry ``b`` of every chain beat, whose bits lie
at ``b``/16 of the chain pins' stretch, so even banks stand in the north row
and odd banks in the south row, two by two from the west (banks 0 and 2 over
banks 1 and 3, and so on). The bits of each bank then enter from the north
edge and leave at the south edge straight above and below it, and the
upstream buffer and the read registers stay beside their bank. All pins of
the macro are on its west edge on M4, so each pair is placed MY then R0 with
the pins of both banks facing a 10 um channel between them. The channel
holds each bank's read register and the hold buffers of its inputs, and
takes cells up to half its area, so that the wires into the pins have room
at its mouths. The pins are 24 nm squares on M4 that the router reaches
only from an M4 track through them and an M5 track over them, so each bank
is moved by less than one track (48 nm) onto the place where its pins lie on
both grids. Pairs therefore stand 0.10 to 0.15 um apart rather than abutting,
since obstructions a few nanometres apart break the metal spacing, and no
row is left between them. The bank block is about 107.2 um wide (four pairs
of 2 x 8.36 + 10 um and three gaps) and is centred under the chain pins,
which take 50% to 94% of the north and south edges.

The bank rows stand 2.16 um (eight rows) from the north and south core
edges, and those rows are cut for the width of the bank block. The chain
pins are on M5 alone, which crosses the banks, and the wires that run along
the edge to their pins use the free strip. With the rows flush with the edge
and the bank block at 35% of the free width from the west, global routing
overflowed on 4,720 gcell edges east of the banks, where every chain bit and
the read data of all 16 banks turned toward the network
(``runs/2026-12-23-lane-floorplan.rst``). The ingress is placed west of the
banks next to the ``rx_`` pins, and the merge network between and west of
the bank rows.

Budgets
=======

Sizes
-----

The core area of a lane is its cell area plus 3,745 um2 of banks, divided by
the starting utilization of 0.56. The core area of normalization is its cell
area divided by 0.68. The plan assumed an average cell area of 0.128 um2,
which is the density that a 221 x 80 um lane implies. The following table
compares the plan with the first synthesis at ``MERGE_W`` = 4, at SS with
LVT and SLVT cells (``runs/2026-12-23-first-synthesis.rst``). Its cells
average 0.149 um2 in the lane and 0.158 um2 in normalization. The synthesis
area of the lane counts each bank at the 229 um2 of its Liberty view, and
the layout counts the 234 um2 of its LEF footprint. The lane's core height is
held at 105.3 um and normalization's at 304.0 um, so the widths follow from
the areas.

============== ========== ========== ========== ============= ============ ==================
Level          Cells      Cells      Registers  Synthesis     Utilization  Core
               (plan)     (synth.)              area
============== ========== ========== ========== ============= ============ ==================
Lane           48,000     60,245     16,722     12,642.6 um2  0.56         215.73 x 105.30 um
Normalization  65,000     85,021     20,198     13,462.8 um2  0.68         65.1 x 304.0 um
Top (own)      25,000     17,508     7,378      2,795.2 um2   by outline   by outline
============== ========== ========== ========== ============= ============ ==================

The block totals 4 x 60,245 + 85,021 + 17,508 = 343,509 cells against the
planned 282,000. The first floorplan (section 8.1) rests on earlier netlists
at ``MERGE_W`` = 16 of 84,713 lane cells (12,492 um2 of cells) and 101,515
normalization cells (14,742 um2), which gave cores of 275.4 x 105.3 um and
71.3 x 304.0 um. Normalization came down to 85,021 cells when its products
were split into 8-bit partial products, and the lane came down to 60,245
cells at the merge width of 4, so both narrow when the floorplan of the top
is next built. Every level stays within its cell setting and below the
100,000 cells that sign-off fits in one level, as the Tilcara-SRE Design
Review (finding R10) requires.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. Every
top-level port is registered next to its pin, so no partition path meets a
top port, and the budgets of the ECO fall on the top alone. The budget of an
interface applies to its pins in both directions, so the receive credits and
the egress ready carry the same budget as their data. The following table
gives the budgets and the time left inside the block for the path between
pin and port register, after the setup uncertainty.

======================== ============ ============ ============= =============
Pins                     Base delay   ECO delay    Base inside   ECO inside
======================== ============ ============ ============= =============
``rx*``                  300 ps       390 ps       418.7 ps      328.7 ps
``eg_*``                 300 ps       370 ps       418.7 ps      348.7 ps
``s_axi_*`` (axi_clk)    590 ps       590 ps       869.4 ps      869.4 ps
======================== ============ ============ ============= =============

Split between top and partitions
--------------------------------

Paths that cross a partition boundary run from a register in one partition
to a link register of the top, or the reverse. The top has one register stage
in each direction on every link, so no path runs from one partition into
another. The partition constraints give every port an input and an output
delay of 300 ps from the mean clock arrival. The partition therefore keeps
740.7 - 300 - 22 = 418.7 ps for its side of the path, and the top has
300 ps. The top's side covers the launching register's clock-to-output (about
60 ps for DFFHQNx2 in LVT at SS), the wire across the channel and one buffer,
or on the way back the wire, a buffer and the capturing register's setup. The
following table gives the split.

============================= ============== ================ ============== ==============
Boundary                      Port delay     Partition side   Top side       Measured slack
============================= ============== ================ ============== ==============
Lane ``rx_``                  300 ps         418.7 ps         300 ps         to be measured
Lane ``cin_`` and ``cout_``   300 ps         418.7 ps         300 ps         to be measured
Lane ``st_``                  300 ps         418.7 ps         300 ps         to be measured
Normalization ``cin_``        300 ps         418.7 ps         300 ps         to be measured
Normalization ``st_``         300 ps         418.7 ps         300 ps         to be measured
Normalization ``eg_``         300 ps         418.7 ps         300 ps         to be measured
Configuration, status, reset  300 ps         418.7 ps         300 ps         to be measured
============================= ============== ================ ============== ==============

Slack kept for the ECO
----------------------

The base layout keeps at least the ECO's extra delay as slack on the top's
port paths. On the receive ports that is 90 ps on every ``rx*`` pin. On the
egress port it is 70 ps plus the delay of a third of the die height of wire
(155.6 um), because the ECO moves the pins that far along the east edge. On
the vertical layer M7 (12.5 ohm/um and 0.147 fF/um) the distributed delay of
155.6 um is about 0.5 x 1.95 kohm x 22.9 fF = 22 ps, before the load that it
puts on its driver. The following table gives the slack to be held. The wire
figure is an estimate until the base layout measures it.

======================= ================================ ==============
Pins                    Base slack to keep               Measured
======================= ================================ ==============
``rx*``                 90 ps                            to be measured
``eg_*``                70 ps + wire of 155.6 um         to be measured
======================= ================================ ==============

Static IR drop
--------------

The IR-drop limit is 3% per rail. The drops of the levels add, because each
partition is fed at its own M6 pins from the top's grid, so the limit is
shared out. The top is fed from a flip-chip bump array over the block, a
checkerboard of VDD and VSS bumps at a pitch of 34.56 um with 16 um pads
(130 bumps, 10 by 13, every row and column whose pads lie on the die),
which gives each rail a bump every 48.9 um. The
following table gives the shares, with a line estimate of the mesh at a
density of about 6.3 uA/um2 (a lane at about 130 mW, 32 mW of it banks, over
29,000 um2 at 0.7 V). Each partition's drop is measured by its own
sign-off run. The top's share is measured by the sign-off drop check
and by the project's own check (``make ir-top``), which spreads each
partition's current over its M6 supply pins, at the power of the
partition's own run, and reads higher.

================= ======= ========================================== =================== ==============
Grid              Share   Straps                                     Estimate            Measured
================= ======= ========================================== =================== ==============
Each partition    1.0%    M1, M2 rails, M5 at 4.32 um, M6 at 8.64 um about 1.2 mV (0.2%) lane 0.74%,
                                                                                         norm 0.58%
Top               2.0%    M7 at 17.28 um, M8 at 17.28 um, M9 at      about 1.8%          1.05% (sign-off),
                          34.56 um, M8 and M9 1.92 um wide                               1.87% (own check)
Sum               3.0%
================= ======= ========================================== =================== ==============

Inside a partition the rails between M5 straps drop about 0.2 mV and the M5
straps between M6 straps about 1 mV. At the top each stage of straps fed at
the crossings of the one above drops about 3 mV, from M6 between M7 straps to
M9 between bumps.

Power of the banks
------------------

The specification takes each bank at 2 mW, its whole power, which is 32 mW
per lane and 128 mW for the block. The kit's Liberty view charges 1.345 pJ on
every edge of both bank clocks, which would add 7.26 mW per bank on a
free-running clock. To avoid counting both, the build makes a copy of the
view outside the repository with zero energy tables and unchanged timing,
and power and IR analysis add the locked 2 mW per macro to that copy. The
figure of 2 mW rests on the specification, not on the typical-only view, and
the logic power rests on the activity of the sustained workload run.

Vt mix and cell counts
----------------------

SLVT cells may make up at most 35% of the cells at every level, and LVT cells
are unrestricted. Every flip-flop is LVT. The following table gives the
figures of the first placement of each level at ``MERGE_W`` = 4
(``runs/2026-12-23-first-placement.rst``). Placement timing is at SS with
ideal clocks, scan flip-flops and clock gates in place, the 5% derates, 10%
on the bank view and the setup uncertainty of 22 ps.

============== ============ ================= ======== ========== ===========================
Level          Synthesized  Placed            Placed   Placed     Worst path
               cells        utilization       SLVT     WNS
============== ============ ================= ======== ========== ===========================
Lane           60,245       64%               5.3%     0          +37 ps, a bitonic stage
Normalization  85,021       78%               20.8%    0          +7.5 ps
Top (own)      17,508       10.7% outside     1.8%     0          +55.2 ps, drain tag into
                            the partitions                        lane 3
============== ============ ================= ======== ========== ===========================

The top meets timing after three changes. The scan ports have false paths in
``func`` mode (section 7.4), each lane has its own copy of the drain tag, and
the list counter is split into two halves, the high half stepping on a
registered full flag of the low half. The earlier placement, with one copy of
the drain tag for all four lanes, missed by 57.1 ps at the top.

Clock tree of the lane
----------------------

The clock tree of the lane was built at ``MERGE_W`` = 16, before the change
of width. It uses LVT buffers, with clock wires priced on M5 and a skew bound
of 30 ps. The bank clock gates are sized so that the clock pins of the banks
are level with the registers, where they were 200 ps behind. The following
table gives the result.

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Insertion delay                440 ps     300 ps
Setup slack at SS                         +1.6 ps
Hold slack at FF                          +5 ps
============================== ========== ==========

Routing of the lane is under way, and its figures are given when it is
complete.

ECO
===

The ECO comes from a revision of the chip floorplan that moves the sampler
core south and lengthens the output wiring of the link layer. It is applied
to the routed base database of each level and makes the following changes:

- The egress pins move to the southern third of the east edge, in the same
  order.
- The receive-port budget rises to 390 ps and the egress budget to 370 ps.
- Paths that fail are repaired by resizing and buffering cells that are not
  clock cells, and the nets that change are rerouted.

The following rules hold for every ECO round.

========================================= ==============================================
Rule                                      Limit
========================================= ==============================================
Clock cells and flip-flops                None added, removed, moved or resized
Register stages                           None added
Logic                                     Equivalent to the base revision
Changed instances per level               At most 3% of that level's instances
Partitions                                Unchanged
Clock tree                                Identical to the base, shown by comparison
========================================= ==============================================

Each change is judged by routed timing. A round ends when the slowest paths
bunch in one region, following the stopping criterion of the paper on Augur,
a synthesis-oriented manual editor for FPGA physical synthesis (section
Optimization Strategies, Stopping Criterion). Paths are binned by slack. The
first bin holds the paths that must improve for the clock to gain 1 MHz,
which at 1.35 GHz is 0.55 ps, and each later bin is 50% wider (0.82 ps,
1.23 ps and on). The ECO stops when the two slowest bins hold 15 or more
paths that lie close together. The change report gives the change count per
level and a comparison of the clock trees that shows no difference.

Results
=======

The following table collects the targets against the measured results. Each
measured figure comes from the first synthesis, the layout or sign-off, and
the record of each run is kept in ``runs/``.

+------------------------------+------------------------+----------------------------+------------------+
| Target                       | Limit                  | Base                       | ECO              |
+==============================+========================+============================+==================+
| Core clock at SS             | 740.7 ps               | WNS 0 at placement on      | to be measured   |
|                              |                        | every level, ideal clocks. |                  |
|                              |                        | Routed to be measured      |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Hold at SS and FF            | slack of 0 ps or more  | to be measured             | to be measured   |
+------------------------------+------------------------+----------------------------+------------------+
| Receive and egress budgets   | 300 ps (ECO 390 and    | to be measured             | to be measured   |
|                              | 370 ps)                |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Request interval on one lane | 256 cycles             | 113 cycles (simulator)     |                  |
| at W = 4                     |                        |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Request interval of the      | 256 cycles             | 114 cycles (simulator)     |                  |
| block at W = 4               |                        |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Request interval times width | at most 1024           | 456 at 4 (114 cycles) and  |                  |
|                              |                        | 928 at 16 (58 cycles),     |                  |
|                              |                        | simulator. Width 8 is run  |                  |
|                              |                        | by ``make sim-widths``     |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Normalization latency L      | at most 20 cycles      | 17 cycles for every list   |                  |
|                              |                        | at its ports, 18 at the    |                  |
|                              |                        | egress pins                |                  |
+------------------------------+------------------------+----------------------------+------------------+
| IR drop, top and each        | 2.0% and 1.0%          | to be measured             | to be measured   |
| partition                    |                        |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
| SLVT share                   | at most 35%            | 5.3% lane, 20.8%           |                  |
|                              |                        | normalization, 1.8% top at |                  |
|                              |                        | placement                  |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Synthesized cells per level  | near 100,000 or fewer  | 60,245 lane, 85,021        |                  |
|                              |                        | normalization, 17,508 top  |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Cells of the lane            | nearest 48,000 within  | 60,245 at W = 4            |                  |
|                              | W = 4 to 16            |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
| Channels between partitions  | at most 10 um          | 10 um in the first         |                  |
|                              |                        | floorplan                  |                  |
+------------------------------+------------------------+----------------------------+------------------+
| ECO changes per level        | at most 3% of its      |                            | to be measured   |
|                              | instances              |                            |                  |
+------------------------------+------------------------+----------------------------+------------------+
