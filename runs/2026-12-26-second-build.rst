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
==============================================  ===========
