Fourth sign-off run: release 1.1 with measured boundary models
==============================================================

``make signoff NUM_CORES=8`` was run on a fresh clone of commit 46867ad, whose build folder did
not exist, with nothing else routing beside it. It rebuilt the block from synthesis through the
ECO stage, wrote the views and the boundary models, and ran ``signoff run --record``, the model
comparison and the scan shift, four-state reset and layout target scripts. The command ended with
status 0 after 3 h 19 min 29 s (``/usr/bin/time``), at a peak of 40.9 GB. A ``make eco`` started
an hour earlier on commit cfd3f33 was stopped in detailed routing, so that the release build
would come from a commit with the models in it.

Flow
----

=====================  ==========  ==================================================================
Stage                  Time        Result
=====================  ==========  ==================================================================
synthesis              236 s       105,315 cells, as in the third run
floorplan              116 s       four stages
placement              1,289 s     global placement 1,063 s
clock trees            468 s
global route           1,626 s     overflow 0; 38 slew buffers, 2,774 hold buffers, as in the third run
detailed route         4,779 s     0 violations; 767,182 um and 1,199,428 vias
final                  207 s
ECO                    351 s       nothing to repair, no routing
views                  238 s       four sessions, both corners and both modes
boundary models        379 s       fourteen sessions, four at a time
sign-off               1,576 s     SIGNOFF PASS, 28 checks
model comparison       about 390   twelve flat sessions, three at a time, and four model sessions
                       s
scan shift             217 s       8 of 8 chains pass
=====================  ==========  ==================================================================

Every cell of ``3_1_global_place.odb``, ``3_4_place.odb``, ``4_cts.odb``, ``5_1_global_route.odb``
and ``6_final.odb`` stands where it stood in the third run, with the same master (a hash of each
instance's name, master, location and orientation). Detailed routing did not repeat: 767,182 um
and 1,199,428 vias against 767,180 um and 1,199,500. The setup path's slack moved with it, from
+4.3 to +5.6 ps. The cause of the difference was not looked for. Global routing and detailed
routing took 8 and 13 minutes longer than in the third run. A test of the views stage on the
third run's build ran beside global placement.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed, 480 s
   PASS  clocks       16 of 16 items passed, 951 s
   PASS  ir           2 of 2 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1427 s
   PASS  mutants      2 of 2 items passed, 1572 s
   SIGNOFF PASS themisto_ldp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =====================  =====================
Figure                             Third run (1.0)        Fourth run (1.1)
=================================  =====================  =====================
setup, func, SS                    +4.3 ps                +5.6 ps
setup, shift, SS                   +483.3 ps              +482.5 ps
hold, SS / TT / FF                 +20.9 / +13.5 / +7.0   +21.1 / +13.5 / +7.0
clock pin slew, TT                 50.8 ps                50.7 ps
IR drop, VDD / VSS                 1.60% / 1.80%          1.60% / 1.80%
wire                               767,180 um             767,182 um
power                              116.573 mW             116.574 mW
coverage, lines / branches         99.6% / 98.9%          99.6% / 98.9%
mutants, all / control             26 of 30 / 19 of 20    26 of 30 / 19 of 20
throughput, loop                   46.875, 4 cycles       46.875, 4 cycles
=================================  =====================  =====================

``runs/signoff.csv`` now holds this run's record. The layout targets script read 8.4% SLVT, 58.7%
routed utilization and 318 ps and 66 ps of mean insertion, and the four-state reset run passed.

Models against flat timing
--------------------------

.. code-block:: text

   model_compare: slow corner, 12 ps slews: 4368 arcs compared, 0 beyond 5.0 ps
   model_compare: slow corner, 48 ps slews: 4368 arcs compared, 0 beyond 5.0 ps
   model_compare: fast corner, 12 ps slews: 4368 arcs compared, 0 beyond 5.0 ps
   model_compare: fast corner, 48 ps slews: 4368 arcs compared, 0 beyond 5.0 ps
   model_compare: PASSED

The worst arc of each class is in the integration note: setup and hold within 0.2 ps,
clock-to-output within 1.4 ps and output transition within 2.0 ps, each at 40 fF. Each class's
worst difference equals that of the same check on the third run's database to 0.1 ps.

Release
-------

``signoff run signoff/themisto_ldp.toml -j 8 --release --out build/so/release11`` on the same build
and its new record:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS themisto_ldp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The DRC check sampled 94 of 468 windows. The scan shift run is zero-delay and two-state. An ECO
that must route was not exercised, since this run's ECO found nothing to repair.
