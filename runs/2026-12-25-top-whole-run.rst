=================================
Run Record: Top Whole Run
=================================

Purpose
=======

The top's whole run of 2026-12-24 on the layout of commit 6c61e5e
was stopped before its router check and DRC were through.
This record gives a second whole run of the same layout, as far as it
went, on commit 098d515 (the same RTL, bench, constraints and
sign-off files as commit 68071b5 of the earlier run, and the same
build), with signoff 1.6d. Its misses are open in ``signoff/pending``.

Run
===

The run started at 06:43. Every check but the router check had ended
after 66 minutes; the router check runs the die in three strips one
after another, on four threads, and took 72 minutes for the first and
165 for the second (with other runs beside it). The third strip, over
the lanes' east ends and normalization, was still running when the
run was stopped, so the run has no verdict. The checks that ended::

    PASS  lock, placement, size, structure, design, crossings, equiv, rtl,
          bench (16 of 16), parasitics, electrical, slack (42 of 42),
          corners, coverage, grid, gatesim (24 of 24), macros, power,
          mutants, exceptions, clocks (16 of 16), constrained, sdc, lvs
    OPEN  ir           0 of 2 items passed, 1646 s
    FAIL  drc          3 of 5 items passed, 3930 s
    N/A   frozen, rebuilt, antenna

Every check of function, logic and timing passed, as in the earlier
run: the bench (16 runs), coverage, mutants (the same seven survivors),
gate-level simulation, equivalence, crossings, slack (42 items), clocks,
electrical, constraints and LVS by tracing.

Drop check
==========

The drop check was tried again with signoff 1.6d and read as before::

    fail drop/VDD: 16.503 % (at most 2), 116 mV at u_lane0 (141.309, 385.98)
    fail drop/VSS: 16.529 % (at most 2), 116 mV at u_lane0 (141.309, 385.596)

It still draws each partition's whole current at one node in its
middle, so the item stays a tool row. The own check that now stands in
(``make ir-top``, commit f8bfefe) spreads each partition's current over
its 8,261 supply pin nodes (a lane) at its own run's power, and took the
top's cell power from this run. On this layout it fails::

    ir-top TT: FAIL worst VSS 2.802% (19.61 mV) at u_lane0, VDD 2.653%, VSS 2.802%, limit 2.00%

It was seen to fail on a bad input too: with one feed point a rail it
read 559% and 533%, and with the partitions at ten times their power
27.9%. The cause and the fix of the grid are in record top-grid-and-cuts.

DRC
===

The deck ran on 317 of the die's 1,584 windows (sign-off's sample) and
found five via spacing markers, where the top's V4 and V5 over two
lanes came within 33 nm of the lanes' own cuts, which the views did not
carry::

    fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (261.59, 27.18) in sre_top,
         (261.64, 365.68) in sre_top, (238.62, 424.93) in sre_top
    fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (261.68, 27.60) in sre_top,
         (240.16, 423.22) in sre_top

The windows that were not drawn may hold more. The fix is in record
top-grid-and-cuts.

Router check
============

The first strip (x below 86.2 um) found the same 46 markers as the
earlier run, all in the receive strip: 42 on single nets in the column
at x = 14.985 um, and four between nets beside the router's M2
patches. The second strip (x from 86.2 to 226.8 um) found 14, in the
channel south of lane 3::

    violation type: Min Width
        srcs: net:net16244
        bbox = (156.2400, 18.9960) - (156.2640, 19.0090) on Layer M5

Nine are minimum width on M5 in a line at y = 19.0 um, where the
router put a 24 by 13 nm patch at a VIA56 (``RECT ( -12 -28 12 -15
)``), which reaches 1 nm below the via's M5 enclosure (18.996 against
18.997 um), and five are M3 markers of the receive strip's kinds.
The checker takes such a patch as a shape of its own: in a box around
``net16244`` the marker stood when the patch's top was moved up by
1 nm, and went when the patch was drawn over the whole enclosure
(``RECT ( -12 -28 12 27 )``, in a copy of the DEF). Every patch at a via that is narrower than its layer's width was
then drawn over the via's enclosure (26,267 patches, in a copy of the
rebuilt top's DEF), and two bands of the rebuilt top were checked
again:

======================================  ===========  ===============
Band of the rebuilt top                 As routed    Patches grown
======================================  ===========  ===============
Lane 3, south channel                   29           9
Normalization, east (egress channel)    26           23
======================================  ===========  ===============

Every minimum width marker went; the end-of-line and corner spacing
markers between nets stayed. The repair is to be written as a stage on
the routed database and judged by the whole router check; the markers
between nets in the egress channel need the router to keep the
checker's end-of-line and corner rules, or wider spacing there.

The receive strip's single-net markers were studied with the same
checker (OpenROAD's ``check_drc``) on the DEF, in boxes. A box finds
a marker only where it holds the whole of the checker's 2.43 um grid
cell around it, which is why the earlier box checks found none. In a
box of 10 by 6 um around ``rx3_data[270]`` it gave the four markers of
the strip. The net joins a VIA34 and a VIA23 by 39 nm of M3 at x =
14.985 um::

    NEW M3 ( 14985 73212 ) ( * 73251 )
    NEW M3 ( 14985 73212 ) VIA34
    NEW M2 ( 14985 73251 ) VIA23

The two vias' M3 enclosures end at y = 73.229 and 73.237 um, and the
markers fill the 8 nm between them, which the wire covers. The same
four markers stood when the wire was drawn from 73.190 to 73.272 um,
and when an M3 rectangle over both enclosures was added, in copies of
the DEF, with the supply nets' wiring taken out, and with the net's M2
patch drawn over the whole VIA23 enclosure. Of 5,635 such
stubs of 33 to 45 nm in the top, only those at x = 14.985 um are
flagged (61 at x = 20.529 um in the same strip are not). The merged
metal there is one rectangle of 18 by 70 nm, so these markers look like
a fault of the checker at that place, but the cause was not found, and
they stay open with the rest.

What was not run
================

The DRC sample of the rebuilt top, and its router check by strips, are
in record top-grid-and-cuts. No whole run of the rebuilt top was made.
The top's figures in ``runs/signoff.csv`` come from an earlier layout,
whose cell area (5,121 um2) lies 3% below this one's and the rebuilt
top's, so the record check would fail on them. The next whole run of
the top must be made with ``--record`` and the file committed with it.
