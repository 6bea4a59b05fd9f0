Third sign-off run: one make signoff from an empty build
=========================================================

``make signoff NUM_CORES=8`` was run at commit dd4e224 with ``build/flow`` empty and nothing else
routing beside it. It rebuilt the block from synthesis through the ECO stage and the views, and
ran the scan shift, four-state reset and layout target scripts. Its own ``signoff run`` step did
not start, because the output folder ``build/signoff`` held files of earlier runs (``SIGNOFF
ERROR: ... holds files that signoff did not write``), so ``signoff run --record`` was run by hand
on the same build (``--out build/so/record3``). The recipe now empties that folder first (commit
053f4c1). Nothing that the flow reads changed between the build and the sign-off run.

Flow
----

=====================  ==========  ==================================================================
Stage                  Time        Result
=====================  ==========  ==================================================================
synthesis              235 s       105,315 cells, the same netlist as the second run
global placement       1,160 s     same placement as the second run (unit centroids equal)
clock trees            401 s       ``address_a[2]`` and ``g_depth[0].u_depth.merge_upper[0]`` moved
                                   to leaf nets; 4,875 hold buffers; setup +44.6 ps, hold +9.7 ps
global route           1,132 s     overflow 0; 38 slew buffers, 2,774 hold buffers for 2,842
                                   endpoints (143 before); setup +7.2 ps, hold +15.0 ps
detailed route         3,962 s     0 violations, 39.9 GB peak
final                  156 s       fill, database, DEF, GDS, SPEF, then sign-off-form timing
ECO                    251 s       no setup, hold or slew violation; 0 cells added, no routing
views                  203 s       four sessions, both corners and both modes
=====================  ==========  ==================================================================

The route stage took 19 minutes where it had taken 4, all of it in the hold repair at the new
margins. The ECO stage found nothing to repair, so ``7_eco.odb`` holds the routing of
``6_final.odb`` and its timing equals it.

Timing in sign-off's form
-------------------------

``flow/scripts/signoff_form.sh`` on ``7_eco.odb`` (the same on ``6_final.odb``):

.. code-block:: text

   7_eco func slow: setup 4.3 ps, hold 20.9 ps, clock pin slew 65.8 ps (g_lane[0].u_lane.u_calib_ram.u_ram/clk), slew violations 0
   7_eco shift slow: setup 483.3 ps, hold 20.9 ps, clock pin slew 65.8 ps (g_lane[0].u_lane.u_calib_ram.u_ram/clk), slew violations 0
   7_eco func fast: setup 284.3 ps, hold 7.0 ps, clock pin slew 53.2 ps (g_depth[2].u_depth.u_clock_gate.u_gate/CLK), slew violations 0
   7_eco shift fast: setup 554.0 ps, hold 7.0 ps, clock pin slew 53.2 ps (g_depth[2].u_depth.u_clock_gate.u_gate/CLK), slew violations 0
   7_eco func typical: setup 200.5 ps, hold 13.5 ps, clock pin slew 54.6 ps (g_depth[2].u_depth.u_clock_gate.u_gate/CLK), slew violations 0

The setup path of the second run, ``u_band_flush.flush_done_camera[0]`` to
``u_transform.u_dispatch.drop_count[1][6]``, lost 4.2 ps through the hold repair and is met at
+4.3 ps. The read pointer's Gray bits arrive 85.1 to 118.8 ps after their launch, against the new
625 ps bound, so they lie within 34 ps of each other.

Sign-off
--------

``signoff run signoff/themisto_ldp.toml -j 8 --record --out build/so/record3`` on the build of
this run, with ``signoff/pending`` emptied:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  drc          3 of 3 items passed, 1116 s
           note: the deck ran on 94 of the die's 468 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1205 s
   SIGNOFF PASS themisto_ldp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``. The run before it, on the same build with the second
run's three rows still in ``signoff/pending``, failed only on those rows (``nothing fails under
the pending row ... remove the row``) for hold, clock slew and slew, and was stopped once that
was clear.

``signoff run signoff/themisto_ldp.toml -j 8 --release --out build/so/release`` on the same build,
after the record was written:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS themisto_ldp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

=====================  =================================  =================================
Item                   Second run (commit 61acb13)        This run (commit dd4e224)
=====================  =================================  =================================
setup, func SS         +8.5 ps                            +4.3 ps
hold, SS               -11.7 ps                           +20.9 ps
hold, FF               -9.2 ps, 6 scan ``SI`` endpoints   +7.0 ps
clock pin slew, TT     81 ps at 1 pin (at most 60)        50.8 ps
slew, FF               0.328 ns at 17 pins                none over 0.32 ns
IR, VDD / VSS          1.60% / 1.80%                      1.60% / 1.80%
cells placed           112,276                            115,100
cell area              15,792 um2                         16,001 um2, 59.2% of the core
wire                   766 mm                             767 mm, 1,199,500 vias
=====================  =================================  =================================

ECO stage on the second run's database
--------------------------------------

Before the third run, ``eco.tcl`` (commit e003f7f, with the SPEF read ahead of the SDC, far
register moves, ``repair_design`` and one site of padding around new cells) was run on the second
run's ``6_final.odb`` in a scratch folder on 8 threads. It moved ``u_pose_history.address_a[2]``
and ``g_depth[0].u_depth.merge_upper[0]`` to leaf nets, buffered the one slow net and placed 88
hold buffers for 80 endpoints (hold -11.8 ps before). Detailed routing then stopped again with
DRT-1231, on the same two pins as the stage's first run, and on a third pin after its wires were
dropped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transform.sector_last\[1\]\[12\]$_SDFFCE_PN1P_/SI does not have access point
   [ERROR DRT-1231] Pin u_band_flush.queue\[0\]\[1\]$_DFFE_PP_/SE does not have access point
   ECO: detailed route attempt 1 stopped (DRT-1231), 2 nets to route again
   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.u_cell.difference\[28\]$_DFF_P_/SI does not have access point
   ECO: detailed route attempt 2 stopped (DRT-1231), 1 nets to route again

==========  ==========================  ================================
Attempt     First pass                  Stopped in
==========  ==========================  ================================
1           675 markers, 154 on M1      2nd optimization pass, at 40%
2           1,115 markers               2nd optimization pass, at 90%
3           1,542 markers, 462 on M1    killed for memory (OOM) when the
                                        third run's placement started
                                        beside it
==========  ==========================  ================================

Memory stood at 40 to 43 GB in every pass.

Each first pass processes the whole die (17 minutes), and the pin access step reported every pin
with an access point (``#stdCellPinNoAp = 0``). Padding the new cells did not change where the
route stopped, so a new neighbour is not the cause. The stop came on the same pins with 81 and
with 88 new cells, and the M1 markers, on a layer the router does not route, grew with each
attempt while the dropped nets were routed again. The cause was not found, and the issue stays
open. The third run's ECO stage had nothing to repair and did not route (see above), so the
signed-off database does not depend on it.

Not run or not checked
----------------------

* The ECO stage's routing path (with its retry that drops the stopped nets) was not exercised,
  since this run gave it nothing to route. On the second run's database it failed, as described
  above, so an ECO that has to route is open.
* ``make model-compare`` fails on every arc of the views (see the integration note), as a listed
  miss of the hand-off.
