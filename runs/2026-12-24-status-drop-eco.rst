status_drop ECO on the routed database
======================================

The ``status_drop`` change of release 1.2 is made on release 1.1's routed database as a
gate-level patch, ``eco/status_drop/netlist.eco``, which ``flow/scripts/eco_patch.tcl`` applies
(``make eco-patch``). This record covers the patch, its checks before routing, the stage's stops on
bad patches, the routed result, the stage's repeatability and the global route's repeatability.

The patch
---------

In the base netlist the flag's next state is a NOR2 of the synchronized reset and an AND4 tree of
inverted event registers. The lanes' ``drop_valid`` registers, which are the frustum drops, enter
it through ``_172633_`` (lane 2) and ``_172634_`` (lanes 0 and 1). The new RTL, synthesized by
``make eco-synth``, gives ``NOR2(reset, AND4(flag_n, transform point drop_n, transform pair
drop_n, decoder point drop_n))``, one AND4 smaller. The patch reaches the same function with no
new cell:

.. code-block:: text

   connect _172633_/C _001160_ was net9044
   connect _172635_/B _034146_ was _034147_
   remove _172634_

``net9044`` is lane 2's drop behind the placement buffer ``place9045``, which still drives five
other loads, so nothing else is left dead. The names were read on the global-route database of a
separate build of release 1.1 (a fresh clone of 5912515), whose instances and guides equal those of
the release build (see below).

Checks before routing
---------------------

With ``ECO_ROUTE=0`` the stage saves the patched database unrouted. On that separate build's
``5_1_global_route.odb``, sign-off's logic checks of the ECO configuration passed, with the base's
database as ``[frozen]`` start (``signoff run signoff/themisto_ldp_status_drop.toml -D base=...
-D eco=... --only equiv,rtl,frozen,structure``, output ``build/so/b51_logic``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 45 s
   PASS  frozen       7 of 7 items passed, 51 s
         note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 482 s

Its figures were ``cells_added`` 0, ``cells_removed`` 1, ``cells_resized`` 0, ``cells_moved`` 0
and ``nets_rerouted`` 0.

Stops on a bad patch
--------------------

The stage reads the whole patch and checks every name before it changes the database. Two bad
copies of the patch, on the same base:

.. code-block:: text

   eco_patch: line 20: no instance (remove _172634x_)
   eco_patch: line 16: _172633_/C is on net9044 (connect _172633_/C _001160_ was _001302_)

Both runs ended with status 1 and saved no database. A first attempt at the misspelt copy used
``_172643_``, which is the name of another cell of the design: the stage removed that cell
without complaint. ``connect`` and ``disconnect`` can name the pin's present net with ``was``,
but ``remove`` and ``resize`` have no such check, so a misspelling that hits another cell's
name passes the stage. Sign-off's ``equiv`` and ``frozen`` checks would catch such a patch.

DRT-1231: the route read back from the database
-----------------------------------------------

The first build of release 1.2 (``make signoff NUM_CORES=8`` on a fresh clone of 04379f9, no
build folder) rebuilt release 1.1's database and ran the stage with the router's full 64 passes.
Only five nets had changed, all at one place, yet the first pass found markers all over the die,
the second pass left most of them, and the third stopped on a pin of a net that the patch had not
touched, as the ECO trial on the second run's database had stopped in release 1.0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 447.
   [INFO DRT-0199]   Number of violations = 415.
   Viol/Layer          M1     M2     M3
   Metal Spacing      158    256      0
   Short                0      0      1
   [ERROR DRT-1231] Pin u_pose_interp.g_tail\[7\].stored\[0\]$_DFF_P_/SI does not have access point

Each pass took 17 to 18 minutes at up to 40.1 GB. The build was stopped there, at 04:31, since the
stage would have dropped that net and started again. Nothing that the trial's list of suspects
names was at work here. No cell was placed or legalized and nothing was padded. The fill is out
while the router runs, as it was out during the first route, and the stage extracts nothing before
it routes. The base stage changes no wire either: ``flow/scripts/def_net_changes.py`` finds every
one of the 115,228 nets of ``6_final.def`` routed alike in ``7_eco.def``.

The markers come with the routed database, not with the patch. The router's own checker
(``drt::check_drc``), run on ``5_2_route.odb``, the database that the router saved after a last
pass with no violation, reported 111 markers in a window of 64 by 43 um at the die's south-west
corner, a sixteenth of the die: 72 end-of-line keep-outs, 18 metal spacings (each between two
shapes of one net), 10 corner spacings, 6 end-of-line spacings and 5 minimum widths, on M2 to M4.
The check over the whole die was stopped by the kernel at 49 GB. The same holds on a small design:
on OpenROAD's ``gcd`` example routed for ASAP7 on this machine, the router ended with no
violation, and its checker, run right after in the same session on what it had written, found
five, among them a gap of 8 nm inside one net's M3 segment between two vias. The router's wires
therefore do not come back from the database exactly as it checked them. The markers of the ECO's
route are of another kind, though (see The routed ECO below), so this round trip is one cause
that was shown and not the whole explanation. In either case the router counts what it reads back
as its own work, and its later passes rip up untouched nets around the markers until one of their
pins has no access point left.

The KLayout deck of sign-off reads the GDS, not the router's view of the database, and passed on
release 1.1 with the same wires, so the markers are taken as an artefact of the round trip and
not as layout errors. The stage now ends the router after its second pass
(``-droute_end_iter 1``, which runs the passes numbered 0 and 1), the last that ran without a stop.
The retry that drops a stopped net stays in place and is reported if it is ever used.

The routed ECO
--------------

After that change, ``make signoff-checks`` ran in the same clone, updated to f17f191, and skipped
every base stage, whose inputs were unchanged. The stage ended with status 0:

.. code-block:: text

   eco_patch: 5 nets to route again: _001160_ _034146_ net9044 net9263 net9516
   [INFO DRT-0199]   Number of violations = 447.
   [INFO DRT-0199]   Number of violations = 415.
   eco_patch: 152374 fill cells restored, 0 displaced:
   eco_patch: cells added 2, removed 1, resized 0, moved 0
   def_net_changes: removed 1: _034147_
   def_net_changes: rewired 137, of which 132 not touched by the patch

The two added cells are the ``ECO_FILL_`` cells in the removed AND4's sites. Of the 132 other nets
that the DEF shows rewired, every one differs from the base only in the ``TAPER`` flag of some of
its segments and vias, with the same coordinates, layers and vias. They are the 132 nets that carry
the clock tree's non-default rule. Geometrically the router changed only the five nets of the patch.

=====================================  ======================  ======================
Figure                                 Full rebuild to 7_eco   ECO stage
=====================================  ======================  ======================
wall time, 8 threads                   8,310 s (2 h 19 min)     2,712 s (45 min)
peak memory                            39.9 GB (routing)       41.5 GB
wire                                   767,176 um              767,179 um
vias                                   1,198,925               1,198,898
setup, func, SS (sign-off form)        +6.5 ps                 +6.4 ps
hold, SS / TT / FF (sign-off form)     +21.1 / +13.6 / +7.0    +21.1 / +13.6 / +7.0
=====================================  ======================  ======================

The route is not clean. Of the 415 markers that the router left, one is a short on M3 between
the patch's ``net9263`` and ``_002745_`` at (112.07, 30.81) um, a real error that the router's
later passes would have repaired. The other 414 are metal spacing markers on M1 (158) and M2
(256). 351 of them lie between a net and ``VDD`` or ``VSS``, and 367 involve the clock tree's nets
(``clknet_*``, ``delaynet_*``, ``clk_*_regs``), which carry the non-default rule of double
spacing. The router's checker does not report them on the base database, with or without the
non-default rule on those nets: in a window of 40 by 40 um at (120, 120) um, where the route
left 106 markers, ``drt::check_drc`` found 66 of the notch and end-of-line kind and none against
a supply, both ways. That the reroute dropped the ``TAPER`` flags of exactly those 132 nets
suggests that the router, reading the tree's wires back, applies the non-default spacing to the
segments at pins that the first route had tapered to the default rule. This was not tested.
Clearing the non-default rule of the untouched nets for the ECO's route, and setting it back
afterwards, is the next step, so that the router's later passes can mend the short without
ripping up the tree.

Sign-off of the ECO database
----------------------------

``make signoff-checks`` went on to the views and boundary models of ``8_eco.odb`` and to
``signoff run signoff/themisto_ldp_status_drop.toml -j 7 --record``, which ended with SIGNOFF
FAIL: 26 checks passed, routing and lvs failed on the short, and the record was not written. The
recipe was stopped in the model comparison that follows, so the model comparison and the own
scripts did not run. Sign-off's figures were ``cells_added`` 0, ``cells_removed`` 1,
``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 101 (against the five nets whose
geometry changed and the 132 whose ``TAPER`` flags did), setup +6.4 ps and hold +7.0 ps:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 206 s
   PASS  slack        39 of 39 items passed, 480 s
   PASS  gatesim      22 of 22 items passed, 1559 s
   PASS  drc          3 of 3 items passed, 1832 s
   PASS  mutants      2 of 2 items passed, 1900 s
   PASS  rtl          6 of 6 items passed, 2029 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 531 s
         fail shorts: 1 shorts: _002745_ to net9263
   FAIL  routing      4 of 6 items passed, 1784 s
         fail rules/Short/M3: 1 in build/signoff/routing/violations.txt: _002745_ and net9263 at 112.077 30.825 um

The other passing checks are placement, size, structure, grid, bench, crossings, design,
coverage, macros, parasitics, electrical, corners, exceptions, clocks, constrained, sdc, power
and ir. The short's three items stand in ``signoff/pending``.

Repeatability
-------------

The instances and global-route guides of ``5_1_global_route.odb`` were compared, sorted as text
by ``flow/scripts/route_digest.tcl``, between two builds of release 1.1 from fresh clones: the
release 1.2 build and a separate build of 5912515 made the same morning. Both hold 121,661
instances and 1,066,161 guides on 115,230 nets, and both files are equal (MD5 9a8a88f5... for the
instances, e5bfdf52... for the guides). Detailed routing of that database gave 767,176 um and
1,198,925 vias in this build, against 767,182 um and 1,199,428 vias in release 1.1's build and
767,180 um and 1,199,500 vias in release 1.0's, whose instances matched too but whose guides were
not kept. The difference therefore arises in the detailed router, not in the guides. A second
route of the same global-route database, which would find the router's first divergent pass, was
not run: the separate build's detailed route was stopped at its start to leave the memory to this
build. The ECO stage was run once on this base, so its repeatability is not shown either.

Not run or not checked
----------------------

* The ECO stage's second run on the same base, and the comparison of the two databases.
* A second detailed route of one global-route database.
* The clearing of non-default rules during the ECO's route (see above).
* The release run asked for: one ``make signoff`` on a fresh clone that reaches sign-off. The
  first build stopped in the ECO stage as above, and the second part ran on the same build.
