=========================================
Run Record: Bank Write Clock Survivor
=========================================

Purpose
=======

Survivor 15 of the top's mutants inverts the clock at the CLK pin of the
write clock gate of bank 12 in lane 0
(``u_lane0.u_banks.g_bank[12].u_sram.u_write_gate.u_icg``). The
lane-pins record left it as not seen, because no test read and wrote one
bank row at one edge. This record asks whether any test at the ports can
catch it, on commit 098d515. None can, for the reasons below, so no test
was added and the RTL is unchanged.

What the mutant changes
=======================

With CLK inverted, the gate's latch is open while ``clk`` is high, and
the gated clock rises at the falling edge of ``clk``. The bank then
writes half a cycle before the rising edge at which the design writes,
with the enable latched from the same ``write_q``. The inputs of the
write port are ``write_q``, ``write_address_q`` and ``write_data_q`` of
``sre_lane_banks``, which change only at rising edges, and the mask,
which is tied high. The falling-edge write therefore stores the same
word in the same row, and the bank holds the same contents at every
rising edge except in the row that the design writes at that edge. A
read of that row at that edge returns the old word in the design and
the new word in the mutant. Verilator gives the same as the simulator,
because no input of the port moves between the two edges.

A directed run of one bank wrapper, outside the repository, showed both
cases::

    design:  same-edge read of row 5 returns 000000000000aaaa (old word aaaa, new word bbbb)
    mutant:  same-edge read of row 5 returns 000000000000bbbb (old word aaaa, new word bbbb)

The mutant can therefore reach an output only through a read and a
write of one row of bank 12 at one edge.

Why the lane never reads and writes one row at one edge
=======================================================

A read and a write both reach the bank on the second edge after the
cycle of their request (``read_enable`` into ``read_q``, or the write
arbitration into ``write_q``, then the gate). A same-edge event needs a
read request and a write request to one slot and row in one cycle.

Every write goes to a slot that its writer took from the free pool, and
every read goes to a slot whose writer has finished. The following table
gives each writer, the signal that ends its writes, and the least
distance to a read of the same row after the last write. The distance
runs from the request of the last write to the request of the read.

=================  ===========================  =====================================  ========
Writer             Slot, taken at               End of writes, seen by readers         Distance
=================  ===========================  =====================================  ========
Ingress            header grant                 ``shard_done``, registered after the   6 cycles
                   (``process_slot``)           last granted half row
Upstream buffer    admission (upstream slot)    ``list_done``, after the fourth row    6 cycles
                                                is drained
Write-back         merge issue (``pick_high``)  ``done_valid``, with the last block    5 cycles
=================  ===========================  =====================================  ========

The closest case is a chain read after a merge. The last block goes to
row 3 of banks 12 to 15 in cycle c, ``entry_merged`` is set for cycle
c + 1, the send starts then, and the chain reads row 3 in cycle c + 5.
A merge that reads the result starts later still, through ``ready_q``
and the command register.

A slot is released only after its reads. The inputs of a merge are
released by its own ``done_valid``, which follows its last fetch by the
fetch pipeline and the network, and the result is released by
``send_end``, in the cycle of its last chain read. The slot is free one
edge later. Its next writer is at the earliest the ingress, which
registers ``process_slot`` at the header grant and writes row 0 a cycle
after that, 5 cycles after the last read of row 0.

Two writers never hold one slot. The three slots taken in one cycle (two
ingress picks and the merge's pick) differ, because ``pool_low`` holds
the ingress back when fewer than six slots were free a cycle earlier,
and a request is admitted only when the quotas and its own fit in 16.
Both rest on a peer count and bases that stay fixed while the block is
busy. At the top, a ``PEERS`` or ``BASE`` write while the block is not
idle gets SLVERR and changes nothing, so no bus sequence breaks them.
Reset clears ``read_q``, ``write_q`` and the schedule on one edge.

Probe over the existing runs
============================

A temporary probe, bound to every bank wrapper and not committed,
counted reads and writes of one row at one edge at the gated clocks, the
least distance from a write of a row to its next read and from a read to
its next write, and changes of the write port's inputs away from a
rising edge of ``clk``. It ran with the simulator over the twelve runs
of each bench, as ``design.json`` and ``designs/sre_lane.json`` list
them. The following table gives its counts.

=====  ====  ===============  ==============  =========  ==========  ==========  ===========
Bench  Runs  Bank instances   Lane 0 bank 12  Same-edge  Least       Least       Write port
             over the runs    reads, writes   events     write to    read to     moved off
                                                         read        write       the edge
=====  ====  ===============  ==============  =========  ==========  ==========  ===========
Top    12    768              4,607 / 7,942   0          5 cycles    5 cycles    0
Lane   12    192              4,471 / 7,770   0          5 cycles    5 cycles    0
=====  ====  ===============  ==============  =========  ==========  ==========  ===========

The least distance from a write to a read is 5 cycles in every run. The
least from a read to a write is 5 cycles only in the top's ``peers`` run
and the lane's ``random`` run, and 8 cycles or more in the others.

Mutant runs
===========

The mutation was built by hand into a copy of the RTL outside the
repository, as a parameter of the clock gate that only lane 0's bank 12
sets (the lane bench's copy sets it in its own bank 12). The probe saw
every write of that bank at a falling edge and no other bank's. A second
probe hashed the outputs of the top and of each lane at every falling
edge of ``clk``. Verilator built the top bench as the sign-off's bench
check does (``--binary --timing``, unique X values), with the project's
model of the clock gate cell.

The following table gives the runs on the design and on the mutant.

==============================  =====================  ==========================================
Runs                            Design                 Mutant
==============================  =====================  ==========================================
Top bench, simulator, 12        12 BENCH PASS          12 BENCH PASS, output hashes of the top
                                                       and of every lane equal
Lane bench, simulator, 12       12 BENCH PASS          12 BENCH PASS, output hashes equal
Top bench, Verilator, 12        12 BENCH PASS          12 BENCH PASS, output hashes of the top
                                                       equal
==============================  =====================  ==========================================

The lanes' own output hashes differ in the Verilator run ``reset_min``,
in all four lanes alike. That run starts from random values, which the
two builds draw differently, and the chain data of a lane shows its
unreset read registers. Every other Verilator run gave equal hashes
for the lanes too.

Each simulator run took 1.0 to 3.2 s at the top and 0.5 to 1.1 s in the
lane bench, two at a time. Each Verilator build took 6 to 7 minutes
beside the top's sign-off run, and its runs 0.1 to 1.2 s.

Outcome and what was not checked
================================

Survivor top 15 cannot be killed through the ports under the Interface
Specification. The mutant changes an output only through a read of a
row of bank 12 at the edge at which that row is written, and the lane's
slot schedule keeps every such read and write at least 5 cycles apart,
against the half cycle by which the mutant moves the write. No test was
added.

The slot argument comes from the RTL and the runs, not from a proof, and
the mutant was run on the RTL only, not on a netlist. Whether the kit's
macro returns the old or the new word on a same-edge read was not
checked, since the design never makes one.
