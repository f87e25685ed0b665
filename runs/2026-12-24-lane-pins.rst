==========================================
Run Record: Partition Pins and Top Repair
==========================================

Purpose
=======

Sign-off's router check of the top's first strip had found 2,283
markers on the rebuild (record rerun), most where the top's wires end
on the lanes' west-edge pins. This record gives their cause, the fix in
the partitions' views, the top rebuilt on them, and the tests added
against the surviving mutants of the earlier whole runs. Figures are at
SS (0.63 V, 100 C) and FF on wires extracted by the final stage, unless
a sign-off report is quoted.

Markers at the lanes' pins
==========================

The check's report paired each top net with the lane instance, with
zero-area markers at the corners of the wire's end::

    violation type: Lef58EolKeepOut
        srcs: net:_13639_ inst:u_lane3
        bbox = (20.6620, 24.4480) - (20.6750, 24.4480) on Layer M6

The lane's view held, for pin ``rx_sop``, an M6 obstruction that ran
13 nm past the pin's end, and for pin ``rx_valid`` an M4 obstruction
equal to the pin::

    PIN rx_sop     LAYER M6  RECT 0 3.136 0.07  3.168
    OBS            LAYER M6  RECT 0 3.136 0.083 3.168

The abstract writer puts every routed shape into the obstruction,
including the partition's own wire under the via at each pin. The pin
and that wire are one net, but the checker takes the obstruction as a
shape of no net, and the end-of-line keep-out of the top's wire (M4 and
M6, 25 nm, corners only) touches it. The flow's router reports none of
these.

Fix (commit 4dd5a6f): metal in the obstruction that touches a signal
pin on the pin's layer is moved into the pin, with all metal that
connects to it on that layer (2,077 rectangles of the lane, 1,323 of
normalization). A first version moved only the metal within 0.1 um of
each pin, and left the same markers where the two parts met.

The same checker (OpenROAD's ``check_drc``, run by hand on the DEF with
the kit's and the views' LEF) was run in boxes around the markers:

==================================  ==========  ==========
Box                                 Old view    New view
==================================  ==========  ==========
Lane 3, west edge, y 23 to 29 um    31          0
Lane 0, west edge, y 337 to 437 um  282         0
==================================  ==========  ==========

The checker was then run over the whole first strip (x below 90.5 um,
the check's 2.43 um grid), on the old top's wiring with the new lane
view, in 70 minutes on four threads. It found 37 markers, exactly the
37 of the receive strip in sign-off's report, and none at the lanes'
pins, where sign-off's report had 2,246.

The receive strip's 37 markers (metal spacing, end-of-line keep-out
and one minimum width on M1 to M3, most on a single net) did not
appear when the same checker ran in small boxes around them, so a box
check undercounts. Where one was read (``net10904``), the router had
joined a VIA23 and a VIA34 by 33 nm of M3, whose two enclosures leave
notches that the checker counts against the net itself. The flow's
router reports none of them. They are open.

On the top rebuilt with the new views, box checks in bands 1.6 um wide
along every edge of the four lanes and normalization found 5 markers,
on two nets at lane 0's west edge, where the router joined an M6 pin
from M5 with a 75 nm M4 jog (same-net end-of-line spacing and
keep-out) and a 13 nm M5 patch (minimum width). Being box checks,
these are a lower bound. Sign-off's whole run below gives the count.

Top repair after routing
========================

The top rebuilt on the new views met setup by -0.1 ps in the final
stage, on the egress ready paths (``eg_ready`` to
``u_egress.port_data``), where it had met by +41.7 ps on the old views.
Placement had moved, and the route stage already read -12.9 ps where it
had read +12.4 ps. Setup repair after routing left +1.1 ps, hold repair
then put 1,251 buffers on paths that included these, and rerouting took
the rest.

==============================================  ===========  ==========
Repair after routing (top, final stage)         Setup, SS    Hold, FF
==============================================  ===========  ==========
No setup margin                                 -0.1         +7.5
10 ps margin on setup repair only               -2.6         +7.5
10 ps margin on setup and hold repair           +1.0         +7.5
Same, both partition views new (built)          +18.9        +7.9
==============================================  ===========  ==========

The margin is set for the top only (commit 6c61e5e). Sign-off's slack
check (``--only slack``) read +22.5 ps setup and +7.6 ps hold on the
last layout, with 0 router violations.

Mutant survivors
================

The whole runs of the top and of normalization had left 8 and 4
mutants alive. Each was examined against the interface specification
and the reference model, and each killable one was killed by a test
that was seen to fail on the mutant, applied by hand to a copy of the
RTL, and to pass on the design.

==========  ========================================  =====================================
Survivor    Mutation                                  Outcome
==========  ========================================  =====================================
top 20      ``s_axi_bresp[1]`` inverted while idle    killed: BRESP and RRESP may change
                                                      only as their valid rises (Interface
                                                      Specification, Transfers between the
                                                      clocks), every run
norm 20     constant bit in ``leading``               killed: ``tiny`` list with a sum of
                                                      1.5 x 2^-29
norm 25     bit of ``PROB_ONE`` in saturation         killed: ``top_p`` list whose sum
                                                      passes 1.0 by 2 units
norm 90     ``record_valid[2]`` stuck at 1            killed: new run ``ahead``, lane 2
                                                      fills its record buffer alone
top 4, 106  lane schedule ``peers >= 3`` compare      not killable: only lane 0 selects it;
                                                      lanes 1 and 2 have an upstream lane
top 15      bank 12 write gate clock inverted         not seen: no read met a write to the
                                                      same slot at one edge in any test
top 23      ``chain_busy[0]`` left out of busy        not killable: lane 1 stays busy for
                                                      as long as chain link 0 holds data
top 90      accumulate condition stuck at 1           not killable: it adds zero
top 94      ``!key_header_q`` stuck at 1              not killable: the header's key is
                                                      overwritten on the next beat
top 98      merge context 0 never free                not separable: 3 of 4 contexts give
                                                      the same data, 4 cycles later in 2,152
norm 95     reset of ``valid_pipe`` left out          not killable within the reset
                                                      contract (5 edges or more)
==========  ========================================  =====================================

Survivor top 15 remains a weakness of the benches: a bank's read and
write on one row at one edge is not provoked by any test. The benches
observe ports alone, as sign-off requires, so no assertion on the
write gate was added. The bank-write-edge record later found that
the lane never makes such an access, so the survivor can't be killed at
the ports.

Lane whole run
==============

The lane's whole run, started on commit 047e700 (the lane's RTL, bench
and sign-off files are unchanged since), on the rebuild's layout, whose
final DEF ``make`` reproduced byte for byte from commit 6c61e5e and
whose GDS compares equal, took 202 minutes beside other work, most of it in the
constraint audits at SS and the bench builds::

    PASS  slack        36 of 36 items passed, 6816 s
    PASS  drc          3 of 3 items passed, 10464 s
    PASS  routing      6 of 6 items passed, 10549 s
    PASS  mutants      2 of 2 items passed, 10979 s
    figures: setup_slack_ns=0.051605 hold_slack_ns=0.008929 power_mw=92.929
    SIGNOFF PASS sre_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, goals, faults

Its mutants left five survivors. Each was built by hand into a copy of
the RTL and run through all 12 plusarg sets, which passed on each.

==========  ========================================  =====================================
Survivor    Mutation                                  Outcome
==========  ========================================  =====================================
lane 6      bank 14 read gate, SE stuck at 0          not killable: the gate's enable and
                                                      the bank's read enable are one signal
lane 12     release of run slot 15 left out           not killable: the quotas leave at most
                                                      14 slots held when that slot is given
lane 30     one bit of the fetch rotation's OR        not killable: the rotation holds
                                                      exactly one bit
lane 103    ``pool_low`` stuck at 1                   not killable: a header waits a cycle
                                                      at most 26 times a run, within every
                                                      bound
lane 105    reset settle stage stuck at 1             not killable within the port contract:
                                                      it shows only when the peer count and
                                                      the enable change together
==========  ========================================  =====================================

Survivor lane 105 showed that the lane's port table did not say when
``cfg_peers`` may change. The lane itself, not only the mutant, sent a
record of the wrong tag when it was switched from no peer to 16 peers
on the edge that enabled it. The top never does this, and the Interface
Specification (Merge lane) now states the rule (commit 3e339db).

Top whole run
=============

The top's whole run on the layout of commit 6c61e5e was started once
the lane's had passed, on commit 68071b5 (the top bench of commit
a27f094). At the time of this record it had passed 24 checks, failed
one, and was still in its router check and drc::

    PASS  slack        42 of 42 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 2271 s
    PASS  gatesim      24 of 24 items passed, 2341 s
    FAIL  ir           0 of 2 items passed, 2485 s
            fail drop/VDD: 16.503 % (at most 2), 116 mV at u_lane0 (141.309, 385.98)
            fail drop/VSS: 16.529 % (at most 2), 116 mV at u_lane0 (141.309, 385.596)
    PASS  mutants      2 of 2 items passed, 6065 s

The drop check now takes each lane at the 92.9 mW of its own run, where
it had taken 0 W before the lane's run existed. Its voltage file holds
one node for ``u_lane0``, at the lane's centre on M1, and the worst drop
is there: the whole current of a partition enters the top's grid at one
point, where the partition draws it over its own grid and its eleven
supply stripes a rail. This is the check's model, not the design's
grid, and stands as a tool row in ``signoff/pending``. No own check of
the top's grid with the partitions' current spread over their supply
pins was written in this run.

The mutants left seven survivors, the ones of the table above that are
not killed: top survivor 20 is caught by the new response check. The
router check's first strip gave the same 46 markers as its run on its
own (``--only routing``), all in the receive strip::

    31  Lef58EolKeepOut  M3  single net
    10  Metal Spacing    M3  single net
     1  Metal Spacing    M1  single net
     1  Lef58SpacingEndOfLine M3, 1 Corner Spacing M4, 2 Lef58EolKeepOut M2
        between two nets or a net and a flop

The strip over the lanes (x from 90.5 to 229.7 um) had run for over two
hours in the run on its own when this record was written.

Reproduction and what was not run
=================================

``make views`` from commit 6c61e5e into an empty build folder gave the
same final DEF, byte for byte, at every level as the layouts judged
here, and GDS files that KLayout's ``strmcmp`` found equal. The lane's
and normalization's layouts are those of the rebuild: their repair
commands are unchanged, and their views differ only in the pins' metal.

Normalization's whole run (``SIGNOFF PASS``) was on commit 047e700,
before its new test cases. Its bench and coverage checks were run
again on commit 68071b5 (``--only bench,coverage``): 12 of 12 runs
pass, lines 99.2% and branches 99.3%. Its mutants were not drawn
again.
