Release 1.3, second build
=========================

``make signoff NUM_CORES=8`` ran once, without a stop, on a fresh clone of 82ab8a0 with no build
folder. Commits between the release build's sources and 82ab8a0 change no input of the flow, the
views or the models (``git diff`` over ``flow``, ``rtl``, ``scripts``, ``design.json`` and the
``Makefile`` is empty). The release build had stopped twice and resumed (record "Release 1.3
build"). Other runs shared the machine for part of the time: the rtl check variants and the tree
without dummy loads (records "Sign-off's rtl check on release 1.3" and "The clock tree's dummy
loads").

Same results
------------

``scripts/same_build.py`` compared each stage's result with the release build's, file by file:

==============================================================  ===========================
Files                                                           Result
==============================================================  ===========================
``1_synth.v``; ``2_1`` to ``2_4`` and ``3_1`` to ``3_4`` odb    equal
``4_cts.odb``, ``5_1_global_route.odb``, ``scan_chains.tcl``    equal
``5_2_route.odb``                                               equal
``6_final`` odb, gds, spef, v, def                              equal
``7_eco`` odb, gds, spef, v, def                                equal
``views/``: LEF, four SDC, four Liberty, netlist, GDS, SPEF     equal
==============================================================  ===========================

SPEF files are compared without their date line and GDS files without their record dates, as the
script does. The detailed router logged the same violation counts pass by pass (33,283 after pass
0, 4,252 after pass 1, 0 at the end).

Stage times
-----------

==============================================  ===========
Step                                            Wall time
==============================================  ===========
synthesis                                       377 s
floorplan, macros, grid, scan swap              190 s
global placement                                1,470 s
scan stitch, repair, detailed placement         233 s
clock tree                                      723 s
global route                                    1,077 s
detailed route                                  6,099 s
final                                           255 s
timing ECO                                      3,759 s
views, four sessions                            280 s
boundary models                                 517 s
sign-off (``--record``, ``-j 7``)               about 31 min
==============================================  ===========

Sign-off
--------

``signoff run signoff/themisto_ldp.toml -j 7 --record`` in the clone gave the release build's
verdict, SIGNOFF OPEN with 27 checks passed and ``rtl`` open under its tool rows, and wrote a
``signoff.csv`` equal byte for byte to the release build's (setup +23.3 ps, hold +8.2 ps,
116.397 mW, 15,677.8 um2 of cells, 781,454 um of wire).

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 1837 s
   SIGNOFF OPEN themisto_ldp (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts that ``make signoff`` runs after it passed as well: the model comparison (4,380
arcs at each of four corner and slew sets, none beyond 5.0 ps), the scan shift (8 passed), the
four-state reset run (11,864 edges, 0 errors), the layout targets and the reset paths (509.8 ps
from ``rst_core_n`` and 555.9 ps from ``rst_ingest_n`` at the slow corner, against the flow's
900 ps). ``make hold-report`` ran in 403 s, and ``make lockstep`` passed 12 of 12 runs on
``7_eco.v`` in 342 s. ``make signoff`` exited 0.

CI
--

``.ci/run`` on a clean clone of 800653b with an empty ``HOME``, beside this build's sign-off,
passed 8 of 8 steps in 2,359 s.
