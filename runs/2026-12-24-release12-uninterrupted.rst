Release 1.2: one uninterrupted make signoff
===========================================

``make signoff NUM_CORES=8`` ran on a fresh clone of commit c76cf16 with no build folder, under
``/usr/bin/time -v``. It rebuilt release 1.1's base from synthesis through the timing ECO, applied
the ``status_drop`` patch, wrote the ECO database's views and boundary models, ran ``signoff run
--record`` on ``signoff/themisto_ldp_status_drop.toml`` and then the model comparison and the own
scripts, with no stop and no change to the clone. Beside it ran file comparisons of this record
(``md5sum``, ``diff`` and ``scripts/same_build.py``) and, from the start of the ECO stage for
13 min 41 s, ``make views`` in the same clone, which wrote the base's views and boundary models
with four model sessions at a time. The ECO stage took 26 min 33 s against 20 min 51 s on the
same base alone, so part of the difference is that load.

Result
------

The run ended with status 0 after 4 h 10 min 58 s, and its largest process used 40.3 GB:

.. code-block:: text

   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:10:58
   Maximum resident set size (kbytes): 40331520
   Exit status: 0

==============================================  ===========
Step                                            Wall time
==============================================  ===========
synthesis                                       279 s
floorplan, macros, grid, scan swap              137 s
global placement                                1,084 s
scan stitch, repair, detailed placement         223 s
clock tree                                      429 s
global route                                    1,462 s
detailed route (peak 39.4 GB in its log)        5,461 s
final and timing ECO (``7_eco.odb``)            655 s
ECO copy and its synthesis                      286 s
ECO stage (``make eco-patch``)                  1,689 s
ECO views and boundary models                   661 s
sign-off and the own scripts                    about 45 min
==============================================  ===========

``signoff run --record`` gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  routing      6 of 6 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1719 s
   PASS  rtl          6 of 6 items passed, 1877 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS themisto_ldp_status_drop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   model_compare: PASSED
   scan_shift: 8 passed, 0 failed
   FOURSTATE PASS
   layout targets: passed

The model comparison found no arc beyond 5 ps at either corner or slew, the worst being 2.0 ps
(output transition of ``scan_out[7]`` and ``scan_out[4]`` at 40 fF). Sign-off's figures equal
those of the earlier fresh clone (run record "Release 1.2: make signoff on a fresh clone"), and
the ``runs/signoff.csv`` that the run wrote is that file byte for byte: cells added 0, removed 1,
resized 0, moved 0; nets rerouted 7; setup +4.3 ps (func, SS); hold +7.0 ps at FF; 767,185.5 um
of wire and 1,199,562 vias; 116.6 mW; IR drop 1.80% (12.58 mV).

Release run
-----------

``signoff run signoff/themisto_ldp_status_drop.toml -j 8 --release`` on the same build, after the
record run, took 30 min 30 s and ended with:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS themisto_ldp_status_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults

Repeatability
-------------

The scan stitch deleted its tie cells in the same order as in the earlier fresh clone, and every
stage database from there on equals that clone's byte for byte:

==========================  ==============
Database                    MD5, both clones
==========================  ==============
``3_2_scan.odb``            2423d024...
``3_4_place.odb``           25411c3f...
``4_cts.odb``               704c9d1c...
``5_1_global_route.odb``    ed019b16...
``5_2_route.odb``           703f3f19...
``6_final.odb``             c72aa912...
``7_eco.odb``               199eeb2d...
==========================  ==============

This is the second detailed route of one global-route database, with the same net ids, in two
sessions at eight threads. The databases, ``route_drc.rpt`` and ``antenna.rpt`` are equal, and the
two logs of 652 lines are equal line for line once times and memory are taken out, from the
track assignment (``Done with 54209 vertical wires in 10 frboxes and 104155 horizontal wires in 7
frboxes.`` in both) to the last pass. The detailed router therefore repeats on the same database,
and the two routes of the base that the earlier records compare came from the net ids alone, that
is from the order in which the scan stitch deletes its tie cells.

The ECO stage on this base gave ``8_eco.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` equal to
the earlier clone's (``scripts/same_build.py``), with the same three routes and the same net
``_079147_`` routed beyond the patch, so the stage has now repeated on both bases.

Boundary models against the base
--------------------------------

``scripts/model_shift.py`` compared this clone's base models (``make views``) with its ECO models
(``make eco-views``). Of 439 arcs in each model, only ``status_drop``'s clock-to-output arc moved
by more than 0.5 ps:

==================  ===========  ===================================
Model               Change       Next largest change
==================  ===========  ===================================
slow, late          +1.21 ps     0.031 ps (``status_error``)
slow, early         +1.30 ps     0.029 ps (``scan_in[5]`` hold)
fast, late          +0.53 ps     0.018 ps (``status_error``)
fast, early         +0.54 ps     0.018 ps (``scan_in[0]`` setup)
==================  ===========  ===================================

No arc was added or lost, and 261 or 262 arcs did not move. The earlier base build gave 1.50,
1.56, 0.66 and 0.70 ps, since its base was routed otherwise.

Not run or not checked
----------------------

* Deleting the scan stitch's tie cells in the order of their names, in the flow, and two full
  builds with that change.
* The ECO stage's time alone on this clone: it shared the machine with ``make views`` for about
  half of its run.
