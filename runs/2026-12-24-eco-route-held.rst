status_drop ECO routed with every other net held
================================================

The ``status_drop`` ECO's route of the earlier record (``2026-12-24-status-drop-eco.rst``) ran the
detailed router over the whole database and kept one M3 short. This record covers the stage as it
now stands (commit 4b29f21): the patch's nets are routed in a session of their own, with every
other net held as special wires, and the router's checker judges them on the ordinary database.
All runs here used the base ``7_eco.odb`` of the release 1.2 build, the fresh clone of 04379f9
whose base rebuild the earlier record describes (``/var/cache/themisto/rel12``, below "the base
build"). Every run pinned ``NUM_CORES=8``.

The held-net route
------------------

``flow/scripts/eco_route.tcl`` reads the patched design from DEF and turns each of the 115,198
routed nets that the patch did not touch into a special net, with its 2,328,837 shapes as special
wires. The router then sees them as fixed shapes and routes only the patch's five nets. Their
wires are written as steps and built again in the database by ``flow/scripts/wire_codec.tcl``.

``scripts/wire_codec_check.tcl`` writes every routed wire of a database as steps, builds it again
and compares the DEFs before and after. On the base build's ``7_eco.odb`` it passed: 115,204 nets,
6,987,753 steps, 2,329,251 shapes, DEF byte for byte the same (2 min 1 s, 1.97 GB). On OpenROAD's
``gcd`` example it passed too (431 nets), and with ``CODEC_BREAK=1``, which drops one patch on the
way, it failed with exit status 1 (``the DEF differs after the round trip``). The shapes that
``wire_boxes`` gives for the held nets were not compared with the wires by any check of their own;
sign-off's checks of the result below are the evidence that nothing was missed near the patch.

First form of the stage: one route, no check
--------------------------------------------

With the route alone (commit db856ee), the stage routed the five nets with no marker in the
router's view (28 violations after its first pass, 0 after its second), in 4 min 19 s at 7.9 GB,
and changed no other net (``def_net_changes: rewired 5, of which 0 not touched by the patch``). A
second run gave the same files (``scripts/same_build.py``: ``8_eco.odb`` byte for byte; DEF,
netlist, SPEF without its date, GDS without its dates).

Sign-off of that database (``signoff run signoff/themisto_ldp_status_drop.toml -D
base=... -D eco=... -j 7``) ended with SIGNOFF FAIL. The short of the earlier route was gone, and
lvs passed but for the pending row that no longer had anything under it. routing and drc failed:

.. code-block:: text

   FAIL  routing      5 of 8 items passed, 1382 s
         fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _013980_ and net9516 at
              107.559 59.700 um, _077975_ and net9516 at 107.055 59.641 um, _078462_ and net9263 at
              106.011 54.511 um and 1 more
   FAIL  drc          3 of 4 items passed, 1534 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (106.01, 54.51)

The router's checker (``drt::check_drc``), run on 3 by 3 um windows around the four places, gave
the same four corner-spacing markers on that database read from its ``.odb`` and from its DEF,
and none once every other net had been turned into special wires as in the route's session. The
router therefore does not check corner spacing between its wires and special wires. All four lie
at the M3 enclosure of a patch net's via beside another net's via or wire end. Taking away, or
mirroring, the router's small M3 patches at those vias left the markers in place, and so did the
router's ``-clean_patches`` option.

Checking after each route
-------------------------

The stage now checks each route with the router's checker in a fresh session
(``flow/scripts/eco_check.tcl``) on the patched database, over the patch's nets and 2 um around
them. Each marker on a patch net becomes a keep-out for the next route: a ground wire in the
route's session only, on the marker's layer, 40 nm larger than the marker on every side. At most
three routes run.

The check runs in a session of its own because ``drt::check_drc`` keeps the design that it read at
its first call. Called a second time in the same session, it reported the four markers of the first
route although ``net9263`` no longer had a via at that place. Three trials were judged that way
before this was found, and their verdicts do not count:

* keep-outs as routing obstructions;
* keep-outs as the wires of a special net of their own;
* the four other nets kept as ordinary nets with their wires.

Of the third trial one observation stands, from the router's own log: seven end-of-line markers on
M2 between ``net9737`` and two held nets stayed from the second to the sixth pass.

The release build's ECO stage
-----------------------------

``make signoff-checks NUM_CORES=8`` in the base build's clone, updated to 4b29f21, skipped every
base stage, whose inputs were unchanged by content, and ran the ECO stage, the views and
sign-off. The stage:

.. code-block:: text

   eco_patch: 5 nets to route again: _001160_ _034146_ net9044 net9263 net9516
   eco_route: 115198 nets held as special wires (2328837 shapes)
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   eco_patch: route 1: 5 nets routed with 0 keep-outs, 4 markers on them in the router's check
   eco_patch:   Corner Spacing on M3 at (106.002, 54.509) - (106.020, 54.512) um: net9263 _078462_
   eco_patch:   Corner Spacing on M3 at (107.550, 59.698) - (107.568, 59.701) um: _013980_ net9516
   eco_patch:   Corner Spacing on M3 at (107.046, 59.639) - (107.064, 59.642) um: net9516 _077975_
   eco_patch:   Corner Spacing on M3 at (124.470, 39.053) - (124.488, 39.053) um: net9516 net9737
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.
   eco_patch: route 2: 5 nets routed with 4 keep-outs, 0 markers on them in the router's check
   eco_patch: 152374 fill cells restored, 0 displaced:
   eco_patch: cells added 0, removed 1, resized 0, moved 0; fill cells added 2
   def_net_changes: removed 1: _034147_
   def_net_changes: rewired 5, of which 0 not touched by the patch

No other net was routed again or changed, so no net beyond the patch is listed. The two fill
cells stand in the removed AND4's sites. ``runs/pictures/eco_status_drop.png``
(``scripts/eco_picture.py``) shows the patch's nets in the base and in the ECO database over a
window of 44 by 38 um. The five nets were routed anew, not mended, so their paths differ.

=====================================  ======================  =========================
Figure                                 Full rebuild to 7_eco   ECO stage
=====================================  ======================  =========================
wall time, 8 threads                   8,310 s (2 h 19 min)     485 s (8 min 5 s)
peak memory                            39.9 GB (routing)       9.7 GB
signal wire (``wire_totals.tcl``)      767,176.8 um            767,182.6 um (+5.8)
vias                                   1,198,925               1,198,969 (+44)
setup, func, SS (sign-off form)        +6.5 ps                 +6.5 ps
hold, SS / TT / FF (sign-off form)     +21.1 / +13.6 / +7.0    +21.1 / +13.6 / +7.0
=====================================  ======================  =========================

The full rebuild's time and memory are those of the base build (earlier record). Its wire and vias
from ``scripts/wire_totals.tcl`` equal the router's own totals of that route. The five nets went
from 193.5 um and 204 vias to 199.6 um and 252 vias; ``net9044`` alone from 45 to 87 vias.

Repeatability
-------------

The stage ran a second time on the same base, from a clone of 4b29f21, in 7 min 52 s at 9.7 GB.
``scripts/same_build.py`` found ``8_eco.odb`` byte for byte the same as the release build's, and
the DEF, netlist, SPEF (without its date), GDS (without its dates), routed wires and keep-outs the
same.

A second detailed route of one global-route database was not run in this session: it takes 73 min
at 40 GB. The earlier record's evidence stands: two builds' global routes were equal, and their
detailed routes differed.

Boundary models
---------------

``scripts/model_shift.py`` compared the base build's boundary models (``make views`` on its
``7_eco.odb``) with the ECO database's (``make eco-views``), arc by arc. Of the 439 arcs in each
model, only ``status_drop``'s clock-to-output arc moved by more than 0.5 ps: later by 1.50 ps
(slow, late), 1.56 ps (slow, early), 0.66 ps (fast, late) and 0.70 ps (fast, early). Every other
arc moved by 0.025 ps or less, and 261 or 262 did not move. No arc was added or lost.

Sign-off of the release build
-----------------------------

``make signoff-checks NUM_CORES=8`` on that build (base stages skipped, ECO stage, views and
boundary models, ``signoff run signoff/themisto_ldp_status_drop.toml -j 7 --record``, then the own
scripts) took 51 min 29 s at 16.6 GB and ended with status 0:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 382 s
   PASS  routing      6 of 6 items passed, 1030 s
   PASS  drc          3 of 3 items passed, 1285 s
   PASS  rtl          6 of 6 items passed, 1409 s
   PASS  mutants      2 of 2 items passed, 1416 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS themisto_ldp_status_drop: 28 passed; not applicable: lock, antenna, rebuilt,
         levels, faults, record

   model_compare: slow corner, 12 ps slews: 4368 arcs compared, 0 beyond 5.0 ps  (and 48 ps;
                  fast corner, 12 and 48 ps: the same)
   scan_shift: 8 passed, 0 failed
   FOURSTATE PASS
   layout targets: passed

The other passing checks are placement, size, structure, grid, bench, crossings, design,
coverage, parasitics, electrical, slack, corners, macros, power, exceptions, clocks, constrained,
sdc, ir and gatesim. ``lock`` was not applicable in that clone, whose folder has no copy of the
locked limits beside it. Sign-off's figures:
``cells_added`` 0, ``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 6
(the five patch nets and the removed ``_034147_``), ``router_violations`` 0, wire 767,182.6 um,
1,198,969 vias, setup +6.5 ps (func, SS), hold +21.1 / +13.6 / +7.0 ps (SS / TT / FF), power
116.6 mW.

This is not the single ``make signoff`` on a fresh clone with no build folder that release 1.2
asks for: the base was built from a fresh clone of 04379f9 earlier the same day, and the ECO
stage, views and sign-off ran on it after the clone was updated. Such a run (about 2 h 20 min for
the base plus 51 min) was started on a fresh clone of 4b29f21 and stopped after a few minutes, as
it would not have ended within the session.

Release run
-----------

``signoff run signoff/themisto_ldp_status_drop.toml -j 8 --release --out build/so/release12`` on
the same build, with the locked limits beside the clone, ended with ``SIGNOFF PASS
themisto_ldp_status_drop: 30 passed; not applicable: antenna, rebuilt, levels, faults``, lock
passed and record 20 of 20 items.
