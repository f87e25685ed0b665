=====================================
Run Record: Lane at Merge Width 4
=====================================

Purpose
=======

After the merge width was set to 4 from the first synthesis, the lane was
synthesized and placed again to measure its size, timing and rate at the
new design point.

Results
=======

The following table compares the lane at the two widths.

=========================== ================ ================
Figure                      Width 16         Width 4
=========================== ================ ================
Synthesized cells           84,984           60,245
Registers                   23,357           16,722
Core (um)                   284.1 x 105.3    215.7 x 105.3
Placed utilization          66%              64%
SLVT share                  13.9%            5.3%
WNS at placement (ps)       -21.1            0 (+37.0)
TNS at placement (ps)       -134             0
Request interval (cycles)   60 (limit 64)    113 (limit 256)
=========================== ================ ================

The worst placed paths at width 4, from place.paths::

    37.0  u_merge.u_bitonic.stage_q[0][153] -> u_merge.u_bitonic.stage_q[1][91]
    44.4  u_ingress.arrive_shard[0] -> u_ingress.ev_overflow
    52.0  u_sched.quota_q[6][0] -> u_sched.chain_ok_q

The top testbench's workload measured 114 cycles between lists at width
4 (figure request_interval_times_width = 456, limit 1024), and all 15
runs of the top testbench passed on commit e1de84e.

Not checked
===========

This placement ran in a scratch layout folder on the content of commit
ec97af5. The clock tree and routing of the lane were tried on the width-16
netlist only. The top has not yet been placed with the abstracts of the
width-4 lane.
