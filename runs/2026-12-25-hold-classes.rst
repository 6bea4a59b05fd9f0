Hold repair by class on release 1.2's base
==========================================

Release 1.2's base has 7,825 hold-repair buffers (all ``BUFx2_ASAP7_75t_R``), 6.8% of its
115,100 placed cells. ``scripts/hold_report.tcl`` counts them by the stage that added them and
sorts the endpoints they serve by cause. It ran on copies of the stage databases of release 1.2's
fresh-clone build (commit c76cf16), with ``HOLD_GAP=1``, in 8 min 8 s at 3 threads.

Buffers by stage
----------------

=====================================  =======  =========================================
Stage                                  Added    Note
=====================================  =======  =========================================
Clock trees (``4_cts.odb``)            4,875    10 ps margin, matches the stage's log
Global route (``5_1_global_route``)    2,950    15 ps margin, the log says 2,774 inserted
Detailed route to ``7_eco.odb``        0
Total                                  7,825
=====================================  =======  =========================================

The 2,950 names at global route are one run of numbers after the tree stage's and the 39 cells
that repair added in between, so all of them appear to come from the hold repair, which reported
2,774. The difference of 176 was not explained. The earlier records counted 7,649 from the logs.

Endpoints by class
------------------

Each endpoint that a hold buffer serves was traced forward from the buffer and timed at the fast
corner in sign-off's form (``7_eco.odb`` with its SPEF). Skew is the capture clock's arrival
minus the launch clock's. The effective skew removes the clock reconvergence pessimism that the
timer credits back.

==============================  =========  ==========  ===========  ==============  ============
Class                           Endpoints  Hold cells  Median skew  Median          Median slack
                                                       (ps)         effective skew  (ps)
==============================  =========  ==========  ===========  ==============  ============
Scan shift (QN to next SI)      4,579      6,493       33.7         9.9             24.2
Register pairs, one clock       1,118      719         36.9         2.8             41.6
SRAM input pins                 381        301         -8.9         -9.7            51.2
Input port to SRAM input pin    128        686         8.8          8.8             21.9
Input ports                     16         62          48.2         48.2            56.0
No hold check in func mode      13,236     5           n/a          n/a             n/a
==============================  =========  ==========  ===========  ==============  ============

Of the 4,579 scan hops only 5 join two flops on the same leaf net of the clock tree. Those 5 have
an effective skew of 0.2 ps, against a median of 9.9 ps and a 90th percentile of 32.2 ps for hops
across leaves. Before the tree stage's repair, 2,672 of the 3,004 endpoints below its margin
were scan hops, with a median slack of 3.3 ps.

No hold buffer serves an SRAM output, so the SRAM clock pins' 40 ps lead costs none. Taking the
lead away would cost buffers, since 114 of the 381 SRAM inputs have under 40 ps of slack. The
686 buffers between ``in_data`` and the ingest FIFO's register files are needed: the register
file's 50 ps hold stands against a 0 ps minimum input delay, and the ingest tree's write clock
taps do not reach the lead (``cts.log``: -2.4 and 1.8 ps ahead of the flops' mean, since the
ingest tree has only two levels west of its 110 um trunk).

Flow against sign-off
---------------------

The gap is the flow's hold slack minus sign-off's for the same endpoint, at the fast corner, in
ps. The global-route view was routed again with ``global_route.tcl``'s settings, because the
saved database holds the routes from before its repair. Ports are compared without the 40 ps
early input delay.

=============================  ===================================  ===================================
Class                          Tree stage (median, p10, p90, min,   Global route (median, p10, p90,
                               max)                                 min, max)
=============================  ===================================  ===================================
Scan shift                     0.1, -1.0, 0.9, -31.8, 30.3          0.7, -0.5, 1.9, -21.9, 24.7
Register pairs, one clock      0.1, -0.8, 1.5, -22.7, 25.2          1.5, 0.3, 2.9, -18.1, 16.1
SRAM input pins                -3.1, -14.3, 9.6, -37.8, 15.8        1.3, -5.0, 6.4, -19.2, 20.9
Input port to SRAM input pin   -2.3, -6.9, -1.0, -9.3, -0.1         0.1, -2.1, 1.7, -7.1, 10.4
Input ports                    n/a                                  8.6, -1.8, 16.6, -5.0, 19.7
=============================  ===================================  ===================================

A class's margin must cover 4 ps at sign-off plus the largest gap among the endpoints near the
margin. That gives 19.0 ps at global route for scan hops and 17.3 ps for register pairs, so the
15 ps margin is not too large for the two classes that hold 92% of the buffers. Only the SRAM
classes would allow about 11 to 12 ps at global route, and the core input ports an early input
delay of about 10 ps in place of 40 ps. None of these margins was changed: repair takes one
margin for every endpoint, and the port figure rests on a second global route rather than the
flow's own.

Fix
---

The largest class comes from the chain order. The stitch after global placement orders flops by
location before any clock tree exists, so 99.9% of the hops cross leaves. ``scan_order.tcl`` now
orders each chain along the tree's leaves after the tree (see the flow guide, section Scan).
Run on release 1.2's placed base at 4 threads, the tree stage then found 909 endpoints below its
margin instead of 3,001 and placed 1,781 hold buffers instead of 4,875 (794 on scan hops instead
of 3,932), with the same clock trees, setup and hold slack, and the eight chains passed the scan
shift simulation. The chains' hops grew from 28.7 mm to 43.4 mm.

Not run: the fixed stage was not taken through global route on release 1.2's base, and the
remaining 229 scan hops below 0 ps before repair cross leaves up to 120 ps apart at the slow
corner.
