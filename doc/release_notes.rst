Themisto-LDP release notes
==========================

Release 1.3
-----------

Release 1.3 is a new layout on release 1.2's outline, clocks and locked limits. Its RTL is release
1.2's with the ``status_drop`` patches part of the sources and two repairs:

* ``in_ready`` closes as soon as either reset pin falls. With ``rst_core_n`` falling alone it had
  stayed high for up to two ingest edges, and the beats taken there were cleared with the FIFO.
  A third reset synchronizer, ``u_core_reset_ingest``, on ``clk_ingest`` and fed by
  ``rst_core_n``, now gates the port beside the ingest domain's own (specification, section
  Resets).
* With four lanes the transform starts points at least 13 cycles apart in place of 16, so four
  lanes fed one pair a point retire 62.5 pairs per 1,000 cycles (58.39 before). Two and three
  lanes are unchanged, and so is the default build.

Its figures come from the release build described in run record ``2026-12-25-release13-build.rst``.
Release 1.3 is not signed off. Sign-off's ``rtl`` check fails on it and cannot judge this design
(run record ``2026-12-25-rtl-check.rst``). It stands in ``tb/pending`` as a tool row, with the
lockstep bench in its place.

Changes
~~~~~~~

* RTL: the two repairs above, and release 1.2's ``status_drop`` rule as part of the sources
  (specification, section Change record). The ``status_drop`` ECO, its sign-off configuration and
  its CI step are gone.
* Constraints: the end of the bank clear (``u_core_ready_sync``) gets the crossings' 1250 ps bound
  and hold exception in both modes, and so in the hand-off SDC. In the flow, the reset pins' paths
  to ``in_ready`` through the synchronizers' preset pins are timed against 2000 ps with the port's
  1100 ps output delay (``::reset_arcs``). Sign-off holds every ``set_max_delay`` to one core
  period, which leaves that path 150 ps, so sign-off reads the constraints without it and
  ``scripts/reset_in_ready.tcl`` times it on the signed-off database.
* Boundary models: each reset pin has a ``combinational_fall`` arc to ``in_ready`` (integration
  note, section Timing models), and ``make model-compare`` checks it.
* Flow: the scan chains are ordered along the clock tree's leaves after the tree
  (``scan_order.tcl``), the scan stitch deletes its tie cells in name order, the outline is the
  frozen one, and both reset synchronizers on ``clk_ingest`` are moved beside the FIFO's write
  side before the tree. The floorplan is release 1.2's. A lane column between the transform and
  the z-buffer array was tried (commit 5c97321, run records ``2026-12-25-lane-floorplan.rst`` and
  ``2026-12-25-release13.rst``), and withdrawn because its detailed route had not converged after
  15 passes.
* Bench: ``in_ready`` must be low at every ingest edge after either pin falls. New runs
  ``resets_core_sweep`` and ``lane_rate`` (``tb/lanes_run.sh``, at three and four lanes), the
  ingest unit bench's ``core_phase`` and the transform unit bench's ``single`` case. CI runs them
  with both unit benches.
* ``make signoff`` ends with ``make reset-paths``, ``make hold-report`` and ``make lockstep`` in
  place of the lane column's release targets. The lockstep bench runs the bench on the RTL and the
  routed netlist side by side and compares every output at every clock edge (verification guide,
  section Own scripts).

Figures
~~~~~~~

=================================  =====================  ======================================
Figure (sign-off, ``--record``)    Release 1.2            Release 1.3 build
=================================  =====================  ======================================
verdict                            SIGNOFF PASS           SIGNOFF OPEN, ``rtl`` open (27 passed)
setup, func, SS                    +4.3 ps                +23.3 ps
hold, func, FF                     +7.0 ps                +8.2 ps
power at TT                        116.573 mW             116.397 mW
cell area                          16,001.2 um2           15,677.8 um2
wire length                        767,186 um             781,454 um
hold-repair cells                  7,825                  3,150 (1,883 + 1,267)
reset pins to ``in_ready``         not timed              556 and 510 ps at SS (flow's bound
                                                          900 ps)
throughput, loop (RTL and final)   46.875, 4 cycles       46.875, 4 cycles
=================================  =====================  ======================================

Open items
~~~~~~~~~~

* Sign-off's ``rtl`` check fails on 5,463 registers' next states and the FIFO register files'
  read enables. It passed only on release 1.2's RTL and on release 1.3's without the reset
  repair, each with its own synthesis. Against the second one's netlist, the same RTL with an
  unused reset synchronizer added failed on 6,104 registers, so the check cannot judge this
  design. ``equiv``, ``gatesim`` and the lockstep bench (12 runs, every output equal at every
  clock edge) pass. Both items are tool rows in ``tb/pending``. ``signoff run --release`` fails
  on ``rtl`` alone (28 passed), since a release allows no open item.
* The reset pins' paths to ``in_ready`` are timed by the flow and ``make reset-paths``, not by
  sign-off, whose one-period bound for reset inputs leaves 150 ps after the port's output delay.
* ``.ci/run`` passed whole on a clean clone of 3353cf7 (8 steps, 2,357 s).
* The clock trees carry 1,660 dummy loads from the tree builder (201 um2). A tree without them
  held timing at global route and is proposed for the next layout (run record "The clock tree's
  dummy loads").
* A second build from a fresh clone gave every stage's result equal to the release build's, from
  the synthesized netlist to the ECO database, its GDS and every view (run record "Release 1.3,
  second build").

Release 1.2
-----------

Release 1.2 changes the rule of ``status_drop`` under the RTL freeze: a pair that fails the exact
frustum test no longer sets it (specification, section Change record). It is built as a
functional ECO on release 1.1's routed database, with the RTL and test changes as patches in
``eco/status_drop`` and a gate-level patch that removes one AND4 and moves two pins. Its figures
come from one ``make signoff NUM_CORES=8`` on a fresh clone of commit c76cf16 with no build
folder, which ran from synthesis to the last script without a stop in 4 h 10 min 58 s, followed
by ``signoff run --release`` on the same build (run record
``2026-12-24-release12-uninterrupted.rst``). An earlier fresh clone of d093fd4 stopped in the ECO
stage, whose fix is in commit ede3c2b (run record ``2026-12-24-release12-fresh-clone.rst``).
Release 1.1 stays buildable with ``make eco`` and ``make signoff-base``. Commits after c76cf16
change only records and documents.

Changes
~~~~~~~

* ``eco/status_drop``: ``rtl.patch``, ``test.patch`` (model, case generator, bench, the new
  ``status_drop`` run) and ``netlist.eco``. ``make eco-source`` applies the patches to a copy of
  the frozen sources, ``make eco-synth`` synthesizes it, ``make eco-patch`` applies the gate-level
  patch with ``flow/scripts/eco_patch.tcl``, and ``make eco-views`` writes the views.
* The ECO stage routes the patch's nets in a session of their own (``eco_route.tcl``) with every
  other net held as special wires, checks them with the router's checker on the ordinary
  database (``eco_check.tcl``) and routes again around any marker, at most four times. A marker
  that comes back between the same two nets puts the other net into the route.
* ``signoff/themisto_ldp_status_drop.toml``: the ECO's sign-off configuration, with the same
  limits, a ``[frozen]`` table that keeps ports, pins, pin order, outline, clock tree and
  placement from ``7_eco.odb`` (the removed AND4 excepted), and goals of no moved or resized cell
  and one removed cell. The settings shared with release 1.1's configuration moved to
  ``signoff/themisto_ldp.common.toml``.
* CI runs the ECO's bench, coverage and mutants on the patched copy beside the base's.
* ``make signoff`` now rebuilds the base, applies the ECO and signs off the ECO's database.
* ``remove`` and ``resize`` in a patch can state the cell's present master after ``was``, and
  the stage stops when it differs (run record "Patch check of a cell's present master").
* Record tools: ``scripts/wire_codec_check.tcl``, ``wire_totals.tcl``, ``same_build.py``,
  ``model_shift.py`` and ``eco_picture.py``.

Figures
~~~~~~~

==================================  =====================================================
Figure                              Value
==================================  =====================================================
``status_drop`` run                 fails on release 1.1's RTL, passes on the ECO copy
coverage, lines / branches          99.55% / 98.85%
mutants, all / control              26 of 30 / 19 of 20
ECO stage                           20 min 51 s at 9.7 GB when run alone, three routes;
                                    cells added 0, removed 1, resized 0, moved 0;
                                    nets rerouted 7
wire (sign-off)                     767,185.5 um, 1,199,562 vias
setup, func, SS (sign-off)          +4.3 ps
hold, SS / TT / FF (sign-off)       +20.9 / +13.5 / +7.0 ps
power, IR drop (sign-off)           116.6 mW, 1.80% (12.58 mV)
boundary models                     within 2.0 ps of flat timing at every signal port;
                                    against the same build's base, ``status_drop``
                                    clock-to-output 0.53 to 1.30 ps later, every other
                                    arc within 0.031 ps
``make signoff``                    4 h 10 min 58 s, status 0, largest process 40.3 GB
==================================  =====================================================

Open items
~~~~~~~~~~

* Two builds of the base can differ from the scan stitch on. It deletes the scan outputs' tie
  cells in the order of their memory addresses, so the nets that are created next take other ids,
  and the detailed router, which reads nets in id order, gives another route. Deleting them in
  name order is not in the flow, because it would change release 1.1's base. Detailed routing
  itself repeats: two routes of one global-route database were equal byte for byte. This is the
  cause of release 1.1's open item on detailed routing.
* The router does not check corner spacing against special wires; the stage's check after each
  route stands in for it.
* CI takes about 34 minutes against its 20-minute aim.

Release 1.1
-----------

Release 1.1 replaces the timing models of release 1.0 with boundary models measured from flat
timing, so that an integrator can time the block's ports at both corners, early and late,
without flat timing. The RTL, floorplan and flow stages up to the views are those of release 1.0.
Its figures come from one ``make signoff NUM_CORES=8`` on a fresh clone of commit 46867ad, with
no build folder (record ``runs/2026-12-23-fourth-signoff.rst``). That run ended with status 0
after 3 h 19 min. Its ``signoff run --record`` gave SIGNOFF PASS with 28 checks passed, its
model comparison passed, and ``signoff run --release`` on the same build gave SIGNOFF PASS (29 checks passed, its figures equal to the record in 20 of 20 items).
The release commit is the one that adds these notes. Later commits change only records and
documents.

Changes
~~~~~~~

* ``make views`` writes a late and an early Liberty library for each corner
  (``themisto_ldp_<corner>_late.lib`` and ``_early.lib``) in place of ``themisto_ldp_<corner>.lib``.
  They are measured on the signed-off database with its SPEF and the block's derates by
  ``flow/scripts/boundary_model.tcl`` and written by ``flow/scripts/boundary_lib.py``. Setup and
  hold arcs are tables over data and clock slew, clock-to-output arcs and output transitions
  tables over clock slew and output load, and the clock tree path arcs remain.
* ``make model-compare`` compares every signal port of the functional mode with flat timing at
  both corners, two input slews and three loads, early and late, and ``make signoff`` runs it.
  It passes within 2.0 ps on 4 x 4,368 arcs, and fails on the fast models at the slow corner and
  on release 1.0's model.
* The integration note tells how to read the models (``read_liberty -max`` and ``-min``), that
  the block instance takes no derate, how ideal and propagated clocks treat the arcs, the load
  and slew range, and how the scan ports are timed in shift without a shift-mode model.
* ``make signoff-checks`` runs the sign-off steps of ``make signoff`` on the build as it stands.

Main figures
~~~~~~~~~~~~

==================================  =====================================================
Figure                              Value (fourth sign-off run)
==================================  =====================================================
setup, func, SS                     +5.6 ps
hold, SS / TT / FF                  +21.1 / +13.5 / +7.0 ps
clock pin slew, TT                  50.7 ps (limit 60)
static IR drop, VDD / VSS           1.60% / 1.80%
throughput, RTL and routed          46.875 pairs per 1,000 cycles
depth-test loop, RTL and routed     4 cycles
coverage, lines / branches          99.6% / 98.9%
mutants, all / control              26 of 30 / 19 of 20
models against flat timing          within 0.2 ps on setup and hold, 1.4 ps on
                                    clock-to-output, 2.0 ps on output transition
==================================  =====================================================

The setup and hold figures are not those of release 1.0 (+4.3 ps and +20.9 ps at SS). Every cell
stands where it stood in release 1.0's build, but detailed routing did not repeat (767,182 um of
wire against 767,180 um), and the setup path moved by 1.3 ps.

Open items
~~~~~~~~~~

* Detailed routing does not repeat from run to run on the same placement. The cause was not
  looked for.
* The ECO stage had nothing to repair in this release. On an earlier run's database, an ECO that
  had to route again stopped with DRT-1231, and its cause was not found.
* The models take each input's arcs with every input at the same slew, and ideal-clock timing
  through them is an estimate (see the integration note).
* The SRAM views are typical only, so paths, model arcs and power through the macros are
  estimates.
* CI takes about 31 minutes against its 20-minute aim.
* The DRC check samples 94 of 468 windows, and the scan shift run is zero-delay and two-state.

Release 1.0
-----------

Release 1.0 is the lidar deskew and camera projection block at full size (``LANES`` = 3, 22 SRAM
macros, 115,100 placed cells on a 257.58 x 171.72 um die), signed off on ASAP7 at 800 MHz core
and 400 MHz ingest. Its figures come from one ``make signoff NUM_CORES=8`` from an empty build at
commit dd4e224 (record ``runs/2026-12-23-third-signoff.rst``). That build's ``signoff run
--record`` gave SIGNOFF PASS with 28 checks passed, and ``signoff run --release`` on the same
build gave SIGNOFF PASS with 29 checks passed, its figures equal to the record in 20 of 20
items. The figures are in ``runs/signoff.csv``, and the README's targets table
was checked against that run's report. The release commit is the one that adds these notes.

Contents
~~~~~~~~

* RTL (frozen), the testbench, the reference model and the cases, the Murphi model of the
  depth-test loop.
* The flow from synthesis to the ECO stage's ``7_eco.odb`` and its GDS, with the sign-off form of
  the timing after the final and ECO stages.
* Hand-off views written by ``make views`` from ``7_eco.odb``: GDS, abstract LEF, routed netlist,
  Liberty models and SPEF at the slow and fast corners, and the functional and shift SDC of each
  corner (see the integration note).
* The integration note, the specification, the interface, floorplan, flow and verification
  guides and the design review table.

Main figures
~~~~~~~~~~~~

==================================  =====================================================
Figure                              Value (third sign-off run)
==================================  =====================================================
setup, func, SS                     +4.3 ps
hold, SS / TT / FF                  +20.9 / +13.5 / +7.0 ps
clock pin slew, TT                  50.8 ps (limit 60)
static IR drop, VDD / VSS           1.60% / 1.80%
throughput, RTL and routed          46.875 pairs per 1,000 cycles
depth-test loop, RTL and routed     4 cycles
coverage, lines / branches          99.6% / 98.9%
mutants, all / control              26 of 30 / 19 of 20
==================================  =====================================================

Open items
~~~~~~~~~~

* The ECO stage had nothing to repair in this release. On the previous run's database, an ECO
  that had to route again stopped with DRT-1231, and its cause was not found.
* The timing models differ from flat timing by more than 5 ps on every compared arc, because
  ``write_timing_model`` leaves out the derates and gives one clock-to-output arc for early and
  late paths. The integration note says how to time the boundary.
* The SRAM views are typical only, so paths and power through the macros are estimates.
* CI takes about 31 minutes against its 20-minute aim.
* The DRC check samples 94 of 468 windows, and the scan shift run is zero-delay and two-state.
