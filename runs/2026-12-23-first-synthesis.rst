=====================================
Run Record: First Synthesis
=====================================

Purpose
=======

The first synthesis of every level at full size measured the cell counts
that the plan estimated, so that the sizing parameter could be set and the
limit of about 100,000 cells a level could be checked. Synthesis ran at SS
with the LVT and SLVT libraries, the level's functional constraints and a
late derate 5% above that of the layout.

Results
=======

The following table gives the counts against the plan.

=============== ========= ========== =========== ============ ==============
Level           Commit    Cells      Registers   Area (um2)   Plan
=============== ========= ========== =========== ============ ==============
Lane, width 16  3c574ed   84,984     23,357      16,452       48,000
Normalization   14e581a   85,021     20,198      13,463       65,000
Top (own)       14e581a   17,423     7,353       2,783        25,000
=============== ========= ========== =========== ============ ==============

Scratch builds of the lane at the other widths gave 66,616 cells at 8 and
60,440 at 4. From results.txt of the lane at width 16::

    cells 84984
    registers 23357
    worst slack -124 (ideal clocks, before repair)

Diagnosis
=========

The lane is 1.77 times its estimate. Its largest parts are the 16-beat
ingress buffer (6,400 flip-flops), the network registers (8,160 at width
16) and the four-row upstream buffer (3,264). Normalization came to
108,603 cells at first, and splitting its products into 8-bit partial
products took it to 85,021. Every level stays below 100,000 cells.

Decision
========

The merge width was set to 4, the width whose lane comes nearest the
planned 48,000 cells. The request interval limit follows as 256 cycles.
The record of the run at width 4 is 2026-12-23-merge-width-4.

Not checked
===========

The counts at widths 8 and 4 came from scratch copies of the package and
are not reproducible from a commit. Equivalence was proved at width 16
for the lane and at the commits above for normalization and the top.
