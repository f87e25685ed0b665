==========================================
Run Record: Rebuilt Top Whole Run
==========================================

Purpose
=======

The top rebuilt on the grid and view fixes (record top-grid-and-cuts)
had had no whole sign-off run. This record gives its whole run, which
was started with ``--record`` on commit 2ae5ee5 with signoff 1.6d and
stopped, with no verdict, in the second pass of its router check; and
the cause of the router check's markers, which the first pass and the
earlier box checks of the bands found on this top and on the top of
commit 6c61e5e. The layout is that of ``make views`` on commit
2ae5ee5 (the flow of commit 4378250; the lane's and normalization's
layouts unchanged since commit 047e700).

Run
===

``signoff run signoff/sre_top.toml -j 8 --record`` started at 14:53.
Every check but the router check had ended after 6,401 s, each with
its verdict and time from the start::

    PASS  lock, size, placement, structure, design, equiv, parasitics,
          electrical, slack (42 of 42), corners, crossings, grid, rtl,
          bench (16 of 16), macros, power, gatesim (24 of 24), coverage,
          ir (2 of 2, 1494 s), lvs, exceptions, clocks (16 of 16),
          constrained, sdc, mutants (2 of 2, 4100 s)
    FAIL  drc          3 of 4 items passed, 6401 s
            fail pending/*: nothing fails under the pending row sre_top:drc: remove the row
            note: the deck ran on 317 of the die's 1584 windows; --seed draws others
    N/A   rebuilt, frozen, antenna

The deck found no marker on its 317 windows. The check failed only
because ``signoff/pending`` still held the DRC row of the top of commit
6c61e5e, whose via markers this layout had fixed; the row is now
removed. In func mode the slack check's tables give setup +26.1 ps at
SS (``u_rx0.lane_data[298]``) and hold +6.6 ps at FF
(``u_egress.port_data[239]``, a scan input), +24.9 ps at SS.

The router check ran its first pass in four strips one after another,
on four threads each (14:56 to 20:06), and then began a second pass
over the whole die with tiles of 21.3 um in place of 17 um. A second
pass would take about as long again, past the end of the session, so
the run was stopped at 20:08. It has no verdict and wrote no report
and no figures into ``runs/signoff.csv``; the top's rows there still
come from an earlier layout. At this pace a whole run of the top
needs about eleven hours, longer than a session of eight; what takes
the router check's time at the top (the partitions' views now carry
every cut of V3 to V6) has not been measured.

Drop check
==========

Sign-off's drop check, retried on this run as the tool row asked, now
passes the top::

    Percentage drop  : 1.05 %     (VDD)
    Percentage drop  : 0.99 %     (VSS)

Its voltage file now holds the partitions' supply pins as nodes of
their own (``u_lane0_8148`` and on) beside the node at each partition's
middle, where the run of the top of commit 6c61e5e read 16.5% at that
one node. The worst node lies at (262.66, 24.57) um, in the channel
south of lane 3. The check noted that nothing failed under the
pending row ``sre_top:ir``, which is therefore removed, with the
``flat-timing`` row, which the rebuilt top meets (+4.3 ps at SS,
record top-grid-and-cuts).

The own check (``make ir-top``), with this run's cell power, reads::

    ir-top TT: PASS worst VSS 1.874% (13.12 mV) at u_lane0, VDD 1.854%, VSS 1.874%, limit 2.00%

It spreads each partition's current over its M6 supply pins at the
power of the partition's own run, and so reads higher than sign-off's
check; it stays among the own checks as the top's share of the total.

Router check
============

Sign-off's router check runs OpenROAD's ``drt::check_drc`` on the
DEF, after setting a GCell grid of 2.428 um from the die's lower left
corner, over strips of the die one after another, on four threads
each. The checker works in tiles of seven GCells (16.996 um). Its
first pass on this layout took 58, 134, 66 and 52 minutes for its four
strips and gave 52, 8, 44 and 30 markers. Its second pass sets a GCell
of 3.042 um (tiles of 21.3 um); sign-off's help on layout says that it
leaves out the checker's false markers at its tiles' edges.

Where the markers lie
---------------------

Every marker that this checker has given on the top lies on a line
2.0 um beyond an edge of its tiles, in x or in y: the marker's
rectangle, or its centre, lies within 0.032 um of such a line. The
lines run through the receive strip at x = 14.985 um (16.996 - 2.0),
along the channel south of lane 3 and normalization at y = 19.0 um
(16.996 + 2.0), and down the egress channel at x = 341.9 um (339.92 +
2.0); the partitions' edges and the receive strip's column of wire
stubs happen to lie on them. The following table counts the markers
of each source.

==========================================================  =======  ========
Source                                                      Markers  On lines
==========================================================  =======  ========
Top of 6c61e5e, sign-off's first strip (whole run)          46       46
Rebuilt top, box checks of 16 bands along the partitions    78       78
Rebuilt top, sign-off's first pass, four strips (this run)  134      134
==========================================================  =======  ========

Lines of 0.1 um width, two a tile in each direction, cover about 2.3%
of the die, so the markers do not lie there by chance.

The grid moved
--------------

The same checker was run on boxes around three families of markers
with the GCell grid as sign-off sets it, and again with the grid moved
by 1.214 um (half a GCell) in x or in y, on the same DEF. A box finds
the markers of every GCell that lies wholly inside it; its own origin
does not matter (box c3 starts 4.9 um further west than c1 and gives
the same markers).

======  ===================================================  ==============  ==============
Box     Place and kind                                       Sign-off grid   Grid moved
======  ===================================================  ==============  ==============
c1, c2  Receive strip, x = 14.985 um, M3 spacing and end of  4               0 (x)
        line on one net (``net14616``)
m1, m2  South of lane 3, y = 19.0 um, M5 minimum width at a  1               0 (y)
        router patch (``net1448``)
e1, e2  Egress channel, x = 341.9 um, M2 end of line and M3  5               0 (x)
        corner spacing between nets
bs1,    Receive strip, as c1, with an M3 wire added to       10              3 (x)
bs2     ``net14617`` 12 nm from ``net14616``
======  ===================================================  ==============  ==============

With the grid moved, every marker on the lines went and nothing new
came in these boxes, while the added wire was still found (three
markers between the two nets: metal spacing and two end-of-line
keep-outs). The markers on the lines therefore come from the checker's
tiles, not from the layout, which fits the earlier trials on the DEF
(a wire drawn longer, a rectangle added over both via enclosures, the
supply wiring taken out, a patch drawn over a whole via enclosure),
which moved some of them and not others. The grown router patches of
record top-whole-run are not needed. The earlier records, which took
the first strips' markers for the router check's result, were written
before the second pass had been seen; whether the second pass leaves
out every one of them is known only when a whole run ends, so
``signoff/pending`` no longer lists the router check, and a miss of the
next whole run will be listed with its figure.

A pass of the same checker over the whole die with the grid moved by
1.214 um in x and y was started beside the run and stopped after 2 h
40 min, before it ended, to leave the machine to the run.

Own routing rule check
======================

``make route-check`` (``scripts/route_check.tcl``, commit 7512537) is
a fast check of the same rules, which CI runs on every level. It reads each level's
final DEF with the technology LEF, the cells and the partitions' views,
runs the flow router's checker over the whole die as one window, so
that no tile edge can cut a shape (tools/README.rst), counts unrouted
nets, reads every line of the report and fails on any marker. On this
layout::

    route-check sre_lane: PASS, 0 markers, 0 unrouted nets, def build/sre_lane/layout/final.def
    route-check sre_norm: PASS, 0 markers, 0 unrouted nets, def build/sre_norm/layout/final.def
    route-check sre_top: PASS, 0 markers, 0 unrouted nets, def build/sre_top/layout/final.def

It agrees with sign-off on the lane and normalization, whose router
checks passed. It failed on two copies of the top's DEF with one fault
added to each::

    route-check sre_top: FAIL, 4 markers, 0 unrouted nets, def bad_spacing.def
      2 Lef58EolKeepOut on M3
      1 Metal Spacing on M3
      1 RightWayOnGridOnly on M3
    route-check sre_top: FAIL, 5 markers, 0 unrouted nets, def bad_short.def
      4 Lef58EolKeepOut on M2
      1 Short on M2

The first added ``NEW M3 ( 15015 137745 ) ( * 137781 )`` to
``net14617``, 12 nm from ``net14616``'s M3 (the fault of boxes bs1
and bs2); the second added ``NEW M2 ( 14931 137745 ) ( 14985 * )`` to
``net14617``, over ``net14616``'s own M2.

What the own check does not do: it runs another checker than sign-off's
(the flow router's), whose rules were seen to agree on the partitions
and on the added faults, not on every rule of the technology LEF; and
it does not trace opens and shorts through the partitions' pins and the
supply wiring, which sign-off's router check does after its passes and
which this run did not reach. It is no sign-off.

Open
====

A whole run of the rebuilt top to its end, with ``--record``; the
router check's second pass and trace have not been seen on this top.
The port slack at the ECO's budgets stays open in ``signoff/pending``
(receive inputs -67.4 ps, egress outputs -46.0 ps), and the ECO
revision has not been started.
