Run records
===========

Each row is one run of the flow or of a deciding check. Timing is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and the specification's uncertainty, functional mode. Before the clock tree the
clocks are ideal and parasitics are estimated from placement. After routing, the figures are
sign-off's own, from parasitics that it extracts. The pictures in ``pictures/`` are written by
``scripts/layout_picture.py`` from the database named in their record. ``signoff.csv`` is written
by ``signoff run --record`` and holds the main figures of release 1.3's sign-off run
(``2026-12-25-rtl-check.rst``, SIGNOFF OPEN), which ``signoff run --release`` compares with. Its
``themisto_ldp_status_drop`` rows are release 1.2's ECO run, which release 1.3 no longer builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth
     - 7bda6d7
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,482 (105,089 cells)
     - ``2026-12-22-first-placement.rst``
   * - place
     - 0f0217a
     - detailed placement
     - +85.3
     - 0
     - -36.4 (ideal clocks)
     - 0
     - not routed
     - 23,781 with macros, 109,036 instances
     - ``2026-12-22-first-placement.rst``
   * - yosys-read bench
     - 8906e19, 0f0217a
     - RTL as the synthesis reads it
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-22-yosys-read-rtl.rst``
   * - ci-clone
     - 9897898
     - placement, CI gate
     - 
     - 
     - 
     - 0
     - 
     - 13,480 (105,315 cells)
     - ``2026-12-22-ci-shift-reset.rst``
   * - first routed, sign-off
     - 6b8178e
     - detailed routing, fill, GDS; full ``signoff`` run
     - +35.5
     - 0
     - -2.1 (FF), +10.6 (SS)
     - 0
     - 29,707 Min_Area on M2 (routing), 26,348 deck markers beyond stock
     - 15,770 (112,074 cells)
     - ``2026-12-23-first-signoff.rst``
   * - second sign-off
     - 61acb13
     - final database and GDS; ECO stopped (DRT-1231); full ``signoff`` run
     - +8.5
     - 0
     - -11.7 (SS), -9.2 (FF), 6 scan ``SI`` endpoints
     - 0
     - none beyond stock in 94 of 468 windows; LVS clean after the GDS was streamed again
     - 15,792 (112,276 cells)
     - ``2026-12-23-second-signoff.rst``
   * - third sign-off
     - dd4e224
     - ``make signoff`` from an empty build: ECO (nothing to repair), views, own scripts;
       ``signoff run --record``
     - +4.3
     - 0
     - +20.9 (SS), +7.0 (FF)
     - 0
     - none beyond stock in 94 of 468 windows; LVS clean; SIGNOFF PASS
     - 16,001 (115,100 cells)
     - ``2026-12-23-third-signoff.rst``
   * - flow against sign-off
     - 61acb13 database, e003f7f scripts
     - second run's final database timed by the flow's sessions; ECO stage tried on it
     - +8.5
     - 
     - -11.7 (SS), equal to sign-off
     - 
     - 
     - 
     - ``2026-12-23-flow-against-signoff.rst``, ``2026-12-23-third-signoff.rst``
   * - boundary models
     - dd4e224 database, 46867ad scripts
     - third run's database: models measured and compared with flat timing at every signal port
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-23-boundary-models.rst``
   * - fourth sign-off (release 1.1)
     - 46867ad
     - ``make signoff`` on a fresh clone: ECO (nothing to repair), views, boundary models,
       ``signoff run --record``, model comparison, own scripts
     - +5.6
     - 0
     - +21.1 (SS), +7.0 (FF)
     - 0
     - none beyond stock in 94 of 468 windows; LVS clean; SIGNOFF PASS
     - 16,001 (115,100 cells)
     - ``2026-12-23-fourth-signoff.rst``
   * - release 1.2, first build
     - 04379f9
     - ``make signoff`` on a fresh clone: base rebuilt to ``7_eco.odb``; ECO stage stopped by hand
       after DRT-1231 in the router's third pass
     - +6.5 (flow, sign-off form)
     - 
     - +21.1 (SS), +7.0 (FF)
     - 0
     - 447 markers in the ECO route's first pass
     - 
     - ``2026-12-24-status-drop-eco.rst``
   * - release 1.2, ECO
     - f17f191
     - ``make signoff-checks`` on the same build: ECO stage with two router passes, views,
       ``signoff run --record``
     - +6.4 (flow, sign-off form)
     - 
     - +21.1 (SS), +7.0 (FF)
     - 0
     - one M3 short on ``net9263``, 414 spacing markers on clock nets in the router's view
     - 
     - ``2026-12-24-status-drop-eco.rst``
   * - release 1.2, held-net ECO
     - 4b29f21
     - ``make signoff-checks`` on the release 1.2 build: ECO stage with the held-net route and two
       routes, views, ``signoff run --record`` (SIGNOFF PASS), model compare, scan, four-state,
       layout targets
     - +6.5
     - 
     - +21.1 (SS), +7.0 (FF)
     - 0
     - 0 router markers; drc passed
     - 16,001
     - ``2026-12-24-eco-route-held.rst``
   * - patch master check
     - c6e7e95
     - three bad patches stopped; ``make eco-patch`` on the release 1.2 base with the patch that
       states the removed cell's master
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-patch-master-check.rst``
   * - release 1.2, fresh clone
     - d093fd4, then ede3c2b
     - ``make signoff`` on a fresh clone: base rebuilt, ECO stage stopped on a marker at a pin;
       after the fix, ``make signoff-checks`` in the same clone: ECO stage, views,
       ``signoff run --record`` (SIGNOFF PASS), own scripts, then ``signoff run --release``
     - +4.3
     - 
     - +20.9 (SS), +7.0 (FF)
     - 0
     - 0 router markers; drc passed
     - 16,001
     - ``2026-12-24-release12-fresh-clone.rst``
   * - release 1.2, uninterrupted
     - c76cf16
     - ``make signoff`` on a fresh clone, from synthesis to the last script without a stop
       (4 h 10 min 58 s): base, ECO stage, views, ``signoff run --record`` (SIGNOFF PASS), own
       scripts, then ``signoff run --release``
     - +4.3
     - 
     - +20.9 (SS), +7.0 (FF)
     - 0
     - 0 router markers; drc passed
     - 16,001
     - ``2026-12-24-release12-uninterrupted.rst``
   * - status_drop bench
     - 5912515 with the ECO's patches
     - bench, coverage and mutants of the ECO copy; new run on release 1.1's RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-24-status-drop-bench.rst``
   * - hold classes, release 1.2
     - c76cf16's build, c49f262's script
     - ``scripts/hold_report.tcl`` with ``HOLD_GAP=1`` on release 1.2's stage databases; the tree
       stage with the leaf-ordered scan chains on release 1.2's placed base
     - 
     - 
     - +9.7 (tree stage, both orders)
     - 
     - 
     - 
     - ``2026-12-25-hold-classes.rst``
   * - lane floorplan, faces
     - c49f262
     - global route, lanes on the array's north, west and south faces
     - +1.7 (global route)
     - 0
     - +15.0
     - 0
     - 
     - 
     - ``2026-12-25-lane-floorplan.rst``
   * - lane floorplan, column
     - 5c97321
     - global route, lanes in a column between the transform and the array
     - +2.3 (global route)
     - 0
     - +15.0
     - 0
     - 
     - 
     - ``2026-12-25-lane-floorplan.rst``
   * - release 1.3 build
     - 5c97321
     - ``make signoff`` on a fresh clone: through global route, detailed route not finished at
       the landing (see the record)
     - +2.3 (global route)
     - 0
     - +15.0
     - 0
     - router violations left (see the record)
     - 
     - ``2026-12-25-release13.rst``
   * - release 1.3 build, repairs
     - 90ef0a4 to 445eff1
     - ``make signoff`` on a fresh clone, resumed after two flow fixes; SIGNOFF FAIL on ``rtl``
       alone (26 passed), own scripts pass
     - +23.3
     - 0
     - +8.2 (FF)
     - 0
     - 
     - 
     - ``2026-12-25-release13-build.rst``
   * - CI, clean clone
     - c9c5d34
     - ``.ci/run`` with an empty ``HOME``, beside the release 1.3 build: 5 of 5 steps passed in
       2,300 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rtl check on synthesized variants
     - 445eff1 and 17 variants
     - synthesis, ``signoff run --only rtl`` on each netlist: passes without a further ``in_ready``
       term, fails with one
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-rtl-check.rst``
   * - release 1.3 sign-off, tool rows
     - 6a4ac9e on the 445eff1 build
     - ``signoff run --record``: SIGNOFF OPEN, 27 passed, ``rtl`` open as a tool row; ``make
       lockstep`` 12 of 12
     - +23.3
     - 0
     - +8.2 (FF)
     - 0
     - 
     - 15,677.8
     - ``2026-12-25-rtl-check.rst``
   * - rtl check, retried and three more variants
     - 82ab8a0 (RTL of 445eff1), variants A to C
     - ``signoff run --only rtl``: release build 5,463 registers differ again; B passes, A and C
       fail, and C's RTL fails against B's netlist (6,104)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-25-rtl-check.rst``
   * - tree without dummy loads
     - 82ab8a0 with ``-dont_use_dummy_load``, on the release build's placement
     - tree stage and global routing
     - +0.6 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - not routed
     - 1,660 cells and 201.1 um2 fewer than the release build at global route
     - ``2026-12-26-cts-dummy-loads.rst``
   * - release 1.3, second build
     - 82ab8a0
     - ``make signoff NUM_CORES=8`` on a fresh clone: every stage's result equal to the release
       build's, through ``7_eco`` and the views; SIGNOFF OPEN (27 passed, ``rtl`` open), the same
       ``signoff.csv``; own scripts and ``make lockstep`` (12 of 12) pass
     - +23.3
     - 0
     - +8.2 (FF)
     - 0
     - 
     - 15,677.8
     - ``2026-12-26-second-build.rst``
   * - FRAME reset test and its mutant
     - 06a386e and the bench's FRAME part
     - bench, coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``);
       the mutant without the reset of ``outstanding`` fails ``resets_phase``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-frame-reset.rst``
   * - routed build for the FRAME reset test
     - 06a386e, checks at 9e8f8e1
     - ``make views`` and ``make signoff-checks`` on a fresh clone: SIGNOFF OPEN (27 passed,
       ``rtl`` open), gatesim 22 of 22, the same ``signoff.csv``; own scripts and ``make
       lockstep`` (12 of 12) pass
     - +23.3
     - 0
     - +8.2 (FF)
     - 0
     - 
     - 15,677.8
     - ``2026-12-26-frame-reset.rst``
   * - CI, clean clone
     - 9e8f8e1
     - ``.ci/run`` with an empty ``HOME``, on seven cores beside the routed build: 8 of 8 steps
       passed in 2,706 s
     - 
     - 
     - 
     - 
     - 
     - 
     - ``2026-12-26-frame-reset.rst``
   * - CI, clean clone
     - 800653b
     - ``.ci/run`` with an empty ``HOME``, beside the second build's sign-off: 8 of 8 steps passed
       in 2,359 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI, clean clone
     - 3353cf7
     - ``.ci/run`` with an empty ``HOME``, beside synthesis and simulation runs: 8 of 8 steps
       passed in 2,357 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - CI, clean clone
     - 438d4c7
     - ``.ci/run`` with an empty ``HOME``, alone on the machine: 8 of 8 steps passed in 2,630 s,
       the flow through placement 2,201 s of it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
