Release 1.3 build from a fresh clone
====================================

``make signoff NUM_CORES=8`` ran under ``/usr/bin/time -v`` on a fresh clone of commit 5c97321
with no build folder, started at 05:04. A first clone of c49f262, with the lanes on the z-buffer
array's faces, was stopped in global placement when the lane column placed with less wire (run
record "Lane floorplan for release 1.3").

Stages
------

==================  ==========  ==========================================================
Stage               Time (s)    Result
==================  ==========  ==========================================================
synth               288         104,698 cells (16,870 flops), 13,476.8 um2
floorplan           185         frozen outline, lane column 87.64 to 143.46 um
place_global        1,257       lanes held in their bands, all nine lane checks pass
stitch, repair,     239         legalized HPWL 640.8 mm (release 1.2: 610.6 mm)
detail
cts                 589         2,472 hold buffers; setup +4.5 ps, hold +9.6 ps
route_global        693         877 hold buffers; 1,016.6 mm, no overflow; setup +2.3 ps,
                                hold +15.0 ps
route_detail        running     641 violations after pass 15 at 08:32 (see below)
==================  ==========  ==========================================================

CI ran on a clean clone of c9c5d34 beside this build, with an empty ``HOME``: 5 of 5 steps
passed in 2,300 s, global placement 1,323 s of it. Both ran at 8 threads on the 15 cores, so the
times are longer than either alone.

Repeatability
-------------

Three builds were made from the same scripts: this clone, a clone for CI, and the development
checkout's third floorplan (``build/trialE``, whose synthesis was copied from the development
build and whose stages ran as plain ``openroad`` commands). ``cmp`` found:

* ``1_synth.v`` of this clone equal to the development build's;
* ``2_2_macros.odb`` to ``3_4_place.odb``, ``4_cts.odb``, the leaf-ordered ``scan_chains.tcl``
  and ``5_1_global_route.odb`` of this clone equal to ``build/trialE``'s;
* ``3_2_scan.odb`` to ``3_4_place.odb`` of the CI clone equal to this clone's.

No second detailed route was made: it needs about 40 GB, so it cannot run beside this build's
route or its sign-off. The databases from ``5_2_route.odb`` to ``7_eco.odb`` are therefore not
yet shown equal in two builds. Release 1.2's two routes of one global-route database were equal
byte for byte.

Detailed routing
----------------

The route converged more slowly than release 1.2's, which reached 0 violations at its seventh
pass (pass 6):

==========  ================  ================
Pass        Release 1.2       Release 1.3
==========  ================  ================
0           34,552            44,065
1           4,017             10,689
2           2,352             8,864
3           53                3,169
4           3                 2,542
5           3                 2,148
6           0                 1,703
7                             1,140
8                             1,101
9                             1,014
10                            979
11                            937
12                            721
13                            691
14                            660
15                            641
==========  ================  ================

After its tenth pass the router counted 818,126 um of wire and 1,227,638 vias, against 767,186 um
and 1,199,562 vias in release 1.2's signed-off route. The violations left are shorts, end-of-line
keep-outs and spacing on M2 to M4. The route was still running when this record was written.

Not run in this session: the stages after detailed routing, the views and boundary models,
sign-off, the own scripts, ``make release-targets``, ``signoff run --release`` and the functional
ECO stage on the new base (``eco/resize_example`` and a patch with a name that matches nothing).
