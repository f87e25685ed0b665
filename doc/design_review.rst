=========================
Tilcara-SRE Design Review
=========================

.. sectnum::
   :suffix: .

Findings
========

The plan of the block was reviewed against the requirements before any
design work. Each finding was shown by a concrete failing case, and its fix
is part of the Tilcara-SRE Specification. Findings R1 to R10 came from the
first reading and R11 to R16 from a second reading of the plan. A finding is
rated high when the block hangs, loses data or misses a limit, and medium
when a result is wrong for some inputs or a budget lacks margin.

The following table gives the findings with the test or run that covers
each.

+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| ID   | Failing case                                 | Severity | Fix, or reason for none                  | Covered by                               |
+======+==============================================+==========+==========================================+==========================================+
| R1   | With P = 16, one late peer on port 1, or a   | High     | Each port delivers requests in order,    | Top bench test=skew (one                 |
|      | port twelve requests ahead of its upstream,  |          | which the ingress checks. A lane admits  | port ahead, one late peer),              |
|      | lets later requests open partial lists until |          | a request's first shard only when slots  | test=errors (tag order                   |
|      | all 16 slots of a lane are held. The next    |          | for the whole request are free, and      | violated), lane bench                    |
|      | header finds no slot, credits stop, and the  |          | reserves the upstream slot at admission. | test=skew                                |
|      | late shard waits behind it, so no request    |          |                                          |                                          |
|      | completes.                                   |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R2   | Port 1 finishes tag 6 before the last shard  | High     | The tag rides on every chain list and    | Top bench test=skew (tag and             |
|      | of tag 5 arrives. Lane 1 pairs lane 0's      |          | statistics record, a lane merges only    | contents of each list),                  |
|      | tag-5 list with its own tag-6 list by order, |          | lists of its own tag, and a mismatch     | test=errors, lane bench                  |
|      | the statistics records carry no tag, and     |          | sets ``chain_tag``.                      | test=chain                               |
|      | ``eg_tag`` has no source.                    |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R3   | Lane 3's chain merge sends its blocks one    | High     | Every lane writes its chain result back  | Normalization bench latency check in     |
|      | network pass apart, and at MERGE_W = 4       |          | and sends it as four consecutive beats   | every run (test=late, test=interleave,   |
|      | sixteen blocks two or more cycles apart, so  |          | at every width. Normalization grants its | test=backpressure, test=stall), top      |
|      | egress beat 7 is due before its entries      |          | chain credit only when M, 1/Z and egress | bench test=backpressure, whole-block     |
|      | exist. A last peer on lane 3 makes the       |          | room are ready, so every list runs at    | runs at MERGE_W = 16 and 8 beside the    |
|      | statistics finish after the list arrives, so |          | the fixed latency L from its first beat. | package's 4 (scripts/sim_widths.sh, make |
|      | the latency moves with the arrival order.    |          |                                          | sim-widths)                              |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R4   | The core reset reaches the register file one | High     | Either reset clears the handshake state  | Top bench test=reset_mid                 |
|      | clk edge before the front end's registered   |          | on both sides. The core reset reaches    | (each reset alone in                     |
|      | ready completes a write, so the write is     |          | the front end's ready outputs at least   | traffic, access in the first             |
|      | accepted by logic in reset and BVALID never  |          | one axi_clk cycle before the register    | cycle after), test=reset_min             |
|      | rises. A bus reset alone finishes or drops a |          | file, and an accepted transfer completes | (minimum lengths, alone and              |
|      | write depending on the cycle.                |          | with SLVERR. The outcome of a reset in   | together, random start),                 |
|      |                                              |          | each phase of a transfer is specified.   | test=reset_axi (a reset in               |
|      |                                              |          |                                          | each cycle of a write and a              |
|      |                                              |          |                                          | read)                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R5   | The kit's view charges 1.345 pJ on every     | High     | The bank wrapper gates both bank clocks, | Lane sign-off power report               |
|      | edge of both bank clocks, 7.26 mW per bank   |          | and the build uses a copy of the view    | (32 mW of macro power), IR               |
|      | at 740.7 ps. Sign-off adds the 2 mW of the   |          | with zero energy tables and unchanged    | drop of the lane and the top             |
|      | limits, so 64 banks count 593 mW against 128 |          | timing, so each bank counts at exactly 2 | in the placement records in              |
|      | mW and the top's 2% IR share cannot hold.    |          | mW.                                      | runs/                                    |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R6   | A shard with (-0.0, index 5) before (+0.0,   | Medium   | Key formation maps -0.0 to +0.0, clamps  | Top bench test=errors, lane              |
|      | index 9) is a legal tie, but the keys rise   |          | infinities to the largest finite value   | bench test=corners and                   |
|      | there. A +inf logit makes M infinite and     |          | of their sign, gives NaN the lowest key  | test=errors, normalization               |
|      | exp(inf - inf) undefined. NaN has no place   |          | and flags a token ID of 2^18 or more,    | bench test=nan_keys                      |
|      | in the sort, and an index past the shard     |          | each with a sticky bit.                  |                                          |
|      | wraps onto another token.                    |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R7   | TOP_P rewritten in the third beat of a list  | Medium   | PEERS and BASE can be written only while | Top bench test=registers                 |
|      | makes the flags stop being a prefix. PEERS   |          | the block is idle, and a write at        |                                          |
|      | rewritten from 16 to 8 after lane 0 has seen |          | another time gets SLVERR. TOP_P is       |                                          |
|      | tag 5 but before port 3 has leaves a tag-5   |          | sampled once per list, when the list is  |                                          |
|      | shard waiting for ever.                      |          | accepted.                                |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R8   | One compare-exchange stage takes about 400   | Medium   | One stage per cycle, with the run-select | runs/2026-12-23-first-synthesis.rst and  |
|      | ps in LVT at SS against a usable cycle of    |          | unit decoupled from the network by a     | runs/2026-12-23-first-placement.rst (WNS |
|      | about 600 ps. Two cycles for five stages     |          | queue. At MERGE_W = 4 the network is an  | 0 at SS on every level, the lane's worst |
|      | fail even in SLVT, and three need SLVT over  |          | 8-input merge of three stages with four  | path a bitonic stage at +37 ps, SLVT     |
|      | a third of the lane, past the 35% cap.       |          | merges in rotation, and at 16 it has     | 5.3% in the lane and 20.8% in            |
|      |                                              |          | five stages and five merges.             | normalization)                           |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R9   | The bank's LEF footprint is 234 um2, not the | Medium   | LEF footprints, a normalization column   | First synthesis and                      |
|      | Liberty's 229, so a lane holds 3,745 um2 of  |          | of about 52 x 248 um and a die of about  | placement records in runs/,              |
|      | banks. Normalization's 65,000 cells need     |          | 307 x 372 um, all recomputed from the    | floorplan check on the                   |
|      | about 12,200 um2 at 68%, against the 9,600   |          | first synthesis.                         | placed design                            |
|      | um2 column first planned.                    |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R10  | The size check allows 1.5 times the cell     | Medium   | None to the locked setting, which is a   | runs/2026-12-23-first-synthesis.rst      |
|      | setting, so a setting of twice the estimate  |          | loose ceiling by intent. Each level must | (60,245 lane cells at MERGE_W = 4,       |
|      | admits three times it. Normalization at      |          | stay near 100,000 synthesized cells, and | 85,021 normalization, 17,508 top) and    |
|      | 130,000 cells would pass but exceed the      |          | the first synthesis is the point where a | runs/2026-12-23-merge-width-4.rst        |
|      | 110,000 cells that sign-off fits in one      |          | larger level is revisited.               |                                          |
|      | level.                                       |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R11  | With P below 4, the lanes without a peer     | High     | A lane with no peer admits requests in   | Top bench test=peers, lane bench         |
|      | never reserve an upstream slot or grant a    |          | tag order without shards, reserves the   | test=peers_low                           |
|      | chain credit, so the list of lane 0 is never |          | upstream slots, and passes each list and |                                          |
|      | taken and the block hangs.                   |          | its tag on unchanged. It never gets the  |                                          |
|      |                                              |          | enable and admits up to the drain tag,   |                                          |
|      |                                              |          | and it takes its expected header tag     |                                          |
|      |                                              |          | from the tags it passes on.              |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R12  | When one port lags, the lanes that run ahead | High     | Four statistics credits per lane, one    | Top bench test=skew, lane                |
|      | keep sending statistics records, and         |          | per request, are needed to admit a       | bench test=stats,                        |
|      | normalization, which must hold them until    |          | request. Normalization stores four tags  | normalization bench                      |
|      | the tag is complete, overruns, because the   |          | per lane and returns the credit when it  | test=interleave                          |
|      | statistics link has no flow control.         |          | has reduced that lane's records of the   |                                          |
|      |                                              |          | tag.                                     |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R13  | An upstream list arrives as four consecutive | High     | A four-row upstream buffer takes the     | Lane bench test=conflicts                |
|      | beats. A write-back that holds the bank      |          | list and drains into the reserved slot   | and test=chain, top bench                |
|      | write ports during those cycles wins the     |          | on free write cycles. The chain credit   | test=workload                            |
|      | ports, and the list's beats are lost.        |          | is granted only when the buffer and the  |                                          |
|      |                                              |          | reserved slot are both free.             |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R14  | When enable clears, a lane can stop with a   | Medium   | When enable clears, every lane finishes  | Top bench test=drain, lane bench         |
|      | request that other lanes have admitted still |          | up to the newest request that any lane   | test=drain                               |
|      | unmerged, so requests stay in flight for     |          | with a peer has admitted, then stops.    |                                          |
|      | ever and the block never becomes idle for    |          | Shards that wait in the ingress buffers  |                                          |
|      | PEERS or BASE to be written.                 |          | are not in flight.                       |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R15  | Infinite logits are handled in the keys but  | Medium   | The header maximum is clamped as logits  | Top bench test=errors,                   |
|      | not in M and Z. A header maximum of +inf     |          | are, a shard whose maximum is -inf adds  | normalization bench                      |
|      | makes M infinite, and when every shard       |          | zero to Z, and a Z of 0 gives zero       | test=special                             |
|      | maximum is -inf so is M. In both cases       |          | outputs and sets ``zero_sum``.           |                                          |
|      | exp(max - M) is NaN for some peer, and so is |          |                                          |                                          |
|      | every probability of the list.               |          |                                          |                                          |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+
| R16  | A sender that leaves reset after the block   | High     | The interface requires every sender to   | Top bench test=reset_mid                 |
|      | misses the credit pulses returned at the end |          | be reset while rst_n is low and to be    | (senders reset with the                  |
|      | of the core reset, so the port runs with too |          | out of reset and counting credits before | core), test=backpressure (16             |
|      | few credits or none.                         |          | rst_n rises.                             | credits returned after                   |
|      |                                              |          |                                          | reset)                                   |
+------+----------------------------------------------+----------+------------------------------------------+------------------------------------------+

Test and run names are those of the top-level testbench (``test=NAME``),
the lane and normalization testbenches, the script that runs the top-level
testbench at merge widths 16 and 8 beside the package's 4
(``scripts/sim_widths.sh``, run by ``make sim-widths``) and the run records
in ``runs/``.

The first syntheses settled R9 and R10 with figures. At the merge width of 4
the lane has 60,245 cells, normalization 85,021 and the top 17,508, all
within their cell settings and below the 100,000 cells that sign-off fits in
one level, and the block totals 343,509. The lane had 85,106 cells at
``MERGE_W`` = 16 and 66,616 at 8, and the width of 4 is the one that comes
nearest the planned 48,000. An earlier normalization netlist of 108,603 cells
was brought down by splitting its products into 8-bit partial products. The
first placement settled R8 with WNS 0 at SS on every level, the lane's worst
path a bitonic stage at +37 ps. The die of the first floorplan, about
390 x 467 um, follows the lane of 215.73 x 105.30 um at the next floorplan of
the top.
