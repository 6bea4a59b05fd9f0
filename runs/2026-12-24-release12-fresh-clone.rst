Release 1.2: make signoff on a fresh clone
==========================================

``make signoff NUM_CORES=8`` ran on a fresh clone of commit d093fd4 with no build folder, under
``/usr/bin/time -v``, to rebuild release 1.1's base from synthesis through the timing ECO, apply
the ``status_drop`` patch, write the views and boundary models of the ECO database, run
``signoff run --record`` on ``signoff/themisto_ldp_status_drop.toml`` and then the model
comparison and the own scripts. It stopped in the ECO stage, and the rest ran in the same clone
after a fix, as below. Beside it ran the comparisons of this record (OpenROAD sessions that read
a database, and the scan stitch trials, a few minutes each) and, during the views and sign-off,
the ECO stage on the earlier base build (12 min at eight threads) and the picture below.

The base
--------

The base took 2 h 36 min from the clone to the timing ECO's ``7_eco.odb``. Its stages' own times
were synthesis 257 s, global placement 1,205 s, clock tree 466 s,
global route 1,597 s, detailed route 5,161 s at a peak of 40.8 GB, final 188 s and the timing ECO
321 s. The base's routed database timed in sign-off's form at +4.3 ps of setup (func, SS) and
+20.9 / +13.5 / +7.0 ps of hold (SS / TT / FF), against +6.5 ps and +21.1 / +13.6 / +7.0 ps on the
earlier base build. Its route is not the earlier build's (see Repeatability of the base below).

The ECO stage stopped
---------------------

The ECO stage of d093fd4 stopped after three routes with a marker left, and ``make signoff`` ended
with status 2 after 3 h 15 min 38 s:

.. code-block:: text

   eco_patch: route 1: 5 nets routed with 0 keep-outs, 2 markers on them in the router's check
   eco_patch:   Corner Spacing on M2 at (111.515, 49.536) - (111.518, 49.554) um: net9516 _079147_
   eco_patch:   Corner Spacing on M3 at (128.898, 55.901) - (128.916, 55.901) um: net5931 net9044
   eco_patch: route 2: 5 nets routed with 2 keep-outs, 1 markers on them in the router's check
   eco_patch:   Corner Spacing on M3 at (111.510, 49.577) - (111.528, 49.580) um: net9516 _079147_
   eco_patch: route 3: 5 nets routed with 3 keep-outs, 1 markers on them in the router's check
   eco_patch:   Corner Spacing on M2 at (111.515, 49.536) - (111.518, 49.554) um: net9516 _079147_
   Error: eco_patch.tcl, 361 eco_patch: 1 markers on the patch's nets after three routes

The third route put net9516's M2 shape back inside the first marker's keep-out, and the router's
own report of that route shows why: it kept a short against the keep-out rather than move the
shape (``Short, srcs: net:VSS net:net9516, (111.518, 49.518) - (111.607, 49.536) on M2``). The
shape is the net's access at a pin, which a keep-out cannot move. The stage (commit ede3c2b) now
routes the other net of a marker that comes back between the same two nets together with the
patch's nets, drops that pair's keep-outs, and allows a fourth route. The router then sees both as
ordinary nets and checks their corner spacing itself.

Completed in the same clone
---------------------------

The clone was updated to ede3c2b and ``make signoff-checks NUM_CORES=8`` ran in it. It skipped
every base stage, whose inputs had not changed, and ran the ECO stage, the views, sign-off and the
own scripts. The stage ended after three routes in 20 min 51 s at 9.7 GB:

.. code-block:: text

   eco_patch: route 2: 5 nets routed with 2 keep-outs, 1 markers on them in the router's check
   eco_patch:   Corner Spacing on M3 at (111.510, 49.577) - (111.528, 49.580) um: net9516 _079147_
   eco_patch:   _079147_ is routed again with the patch's nets, since its marker with net9516 came back after a keep-out
   eco_patch: route 3: 6 nets routed with 1 keep-outs, 0 markers on them in the router's check
   eco_patch: cells added 0, removed 1, resized 0, moved 0; fill cells added 2
   def_net_changes: rewired 6, of which 1 not touched by the patch
   def_net_changes: rewired beyond the patch: _079147_

``_079147_`` is the one net outside the patch that was routed again, for the reason above. On the
earlier base build, where no marker came back, the stage at ede3c2b gave ``8_eco.odb``, ``.def``,
``.v``, ``.spef`` and ``.gds`` equal byte for byte to those of 4b29f21 (``scripts/same_build.py``).
``runs/pictures/eco_status_drop_release.png`` (``scripts/eco_picture.py`` on this clone's
``7_eco.odb`` and ``8_eco.odb``, window (92, 30) to (136, 68) um) shows the six nets before and
after. Parts of them run beyond the window's south edge.

Sign-off and the own scripts
----------------------------

``make signoff-checks`` ended with status 0 after 1 h 16 min 4 s (largest process 14.2 GB), so the
clone took 4 h 31 min 42 s in all from the clone to the last script, of which 32 min went
to the stopped ECO stage. ``signoff run --record`` gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 528 s
   PASS  routing      6 of 6 items passed, 1352 s
   PASS  mutants      2 of 2 items passed, 1784 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS themisto_ldp_status_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   model_compare: slow corner, 12 ps slews: 4368 arcs compared, 0 beyond 5.0 ps
   scan_shift: 8 passed, 0 failed
   FOURSTATE PASS
   layout targets: passed

The 29 checks that passed include lock, rtl, drc, ir, clocks and gatesim. The model comparison
passed at both corners and both slews, with no arc more than 2.0 ps from flat timing.

======================================  ========================  ========================
Sign-off figure                         Earlier base, 4b29f21     This clone, ede3c2b
======================================  ========================  ========================
cells added, removed, resized, moved    0, 1, 0, 0                0, 1, 0, 0
nets rerouted                           6                         7
router violations                       0                         0
wire, vias                              767,182.6 um, 1,198,969   767,185.5 um, 1,199,562
setup, func, SS                         +6.5 ps                   +4.3 ps
hold, SS / TT / FF                      +21.1 / +13.6 / +7.0 ps   +20.9 / +13.5 / +7.0 ps
power                                   116.6 mW                  116.6 mW
IR drop, worst rail                     1.80% (12.58 mV)          1.80% (12.58 mV)
clock insertion, clk_core / clk_ingest  318 / 66 ps               318 / 66 ps
SLVT share, routed utilization          8.4%, 58.7%               8.4%, 58.7%
======================================  ========================  ========================

The seventh rerouted net is ``_079147_``. Setup is 2.2 ps lower because the base's route differs,
and it was already +4.3 ps on this clone's base before the ECO.

Release run
-----------

``signoff run signoff/themisto_ldp_status_drop.toml -j 8 --release`` on the same build, after the
record run, took 29 min 51 s and ended with:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS themisto_ldp_status_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Repeatability of the base
-------------------------

The clone's stage databases were compared with those of the base build of the earlier records,
a fresh clone of 04379f9 whose base stages have the same inputs. ``1_synth.v`` and every
database up to ``3_1_global_place.odb`` are equal byte for byte. ``3_2_scan.odb`` differs in 54
bytes, ``3_4_place.odb`` in 349 and ``5_1_global_route.odb`` in 811, while the DEFs written from
each pair are equal, and so are the instances and guides listed by
``flow/scripts/route_digest.tcl`` (MD5 9a8a88f5... and e5bfdf52..., the figures of the earlier
build). The separate build of 5912515 of the earlier record has the earlier build's
``3_2_scan.odb`` and ``5_1_global_route.odb`` byte for byte.

The first difference comes from the scan stitch (``flow/scripts/scan_stitch.tcl``). It frees the
eight ``scan_out`` ports from their tie cells and then deletes the tie cells, with their nets, in
the order of ``lsort -unique`` on the cells' Tcl handles. A handle is the cell's memory address
written as text, so that order follows the memory layout of the session. The stage was run again
on the same ``3_1_global_place.odb`` in a scratch folder, with a copy of the script that prints
the order:

=====================================================  ====  ========================  ================
Script and session                                     Runs  Tie cells deleted first   3_2_scan.odb MD5
=====================================================  ====  ========================  ================
as committed, scratch folder                           10    ``_188692_ _188690_``     2423d024...
as committed, scratch folder                           1     ``_188688_ _188686_``     affb7c52...
as committed, this clone's build                       1     not printed               2423d024...
as committed, the earlier build and the 5912515 build  2     not printed               f712042b...
tie cells deleted in the order of their names          5     ``_188686_ _188687_``     8c224eb7...
=====================================================  ====  ========================  ================

Two of the ten runs had the kernel's address randomization turned off (``setarch -R``), and the
others ran at one or eight threads, from either clone's folder. The odd run was one of four
started at once.

The deleted nets' ids go back to the database's free list, and the next nets created take them
from it in that order. Those are the nets that ``buffer_ports`` creates in the repair stage, so eight
input ports (``in_data[0]`` and ``in_data[100]`` to ``in_data[106]``) have their nets under
other ids (105,251 to 105,258) in the two builds, with the same wires and guides. The detailed
router reads nets in id order. Its pin access gave the same log in both builds, and the first
line that differs is the track assignment's:

.. code-block:: text

   earlier build  [INFO DRT-0186] Done with 54172 vertical wires in 10 frboxes and 104182 horizontal wires in 7 frboxes.
   this build     [INFO DRT-0186] Done with 54209 vertical wires in 10 frboxes and 104155 horizontal wires in 7 frboxes.

From there the two routes part. Both ended with no violation, in 8 passes on the earlier build and
7 on this one:

==========================  =======================  =======================
After pass                  Earlier build            This build
==========================  =======================  =======================
0                           34,536 violations        34,552 violations
1                           4,170                    4,017
2                           2,317                    2,352
last                        0                        0
wire, vias                  767,176 um, 1,198,925    767,180 um, 1,199,500
detailed route, wall time   73 min                   86 min
==========================  =======================  =======================

This build's wire and via counts equal those of release 1.0's build, whose stage databases were
not kept. The route of one global-route database read twice in one state was not run, since the
evidence above puts the difference ahead of the router: the router was given the same nets in
another order.

Deleting the tie cells in the order of their names gave the same database in all five runs.
That change is not in the flow. The base of release 1.2 is release 1.1's database rebuilt by
release 1.1's flow, and the change would give the base other net ids from the repair stage on,
so it waits for a release that may change the base. Whether the flow then repeats byte for byte
from synthesis to the routed database was not run: it needs two full builds.

Not run or not checked
----------------------

* One ``make signoff`` that runs from a fresh clone to the last script without a stop. This run
  stopped in the ECO stage and was completed in the same clone after the fix. An uninterrupted
  run would take about 4 h by the times above (2 h 43 min to the start of the ECO stage, the stage
  21 min, views, sign-off and scripts 55 min); that figure is an estimate, not a measurement.
* Deleting the scan stitch's tie cells in the order of their names, in the flow, and two full
  builds with that change.
* A second detailed route of one global-route database in one state (the same net ids).
* The base views of this clone (``make views``) were not written, so the comparison of the base's
  and the ECO's boundary models rests on the earlier build.
