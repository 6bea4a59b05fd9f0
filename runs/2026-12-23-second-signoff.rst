Second sign-off run: the full flow with the first run's fixes
=============================================================

The flow was run from synthesis to the final database with the fixes of the first sign-off run
(commits 8ef689f to 385e20b), by ``make eco`` on 8 threads, and ``signoff run
signoff/themisto_ldp.toml --record`` judged ``6_final.odb`` in full, both modes, on 7 threads
(commit 61acb13). The ECO stage did not finish, so the final database is the one judged and
handed off.

Flow
----

=====================  ==========  ==================================================================
Stage                  Time        Result
=====================  ==========  ==================================================================
global placement       1,308 s     clk_core +108 ps at placement with ideal clocks
clock trees            508 s       ingest reset synchronizer moved to (4.3, 109.1) um, 4 ingest tree
                                   buffers moved to their flops, 40 clock buffers sized up; 4,882
                                   hold buffers; setup +44.3 ps, hold +9.7 ps (flow's estimate)
global route           251 s       overflow 0 on every layer, 143 hold buffers, setup +1.3 ps
detailed route         76 min      0 violations, 39.4 GB peak memory
final                  8 min       fill, database, DEF, GDS and SPEF
ECO                    stopped     68 hold endpoints, 81 hold buffers placed, then DRT-1231 in
                                   detailed routing after 35 minutes
=====================  ==========  ==================================================================

The ECO's detailed route reprocessed the whole die at 42 GB and stopped on two pins of nets that
the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_transform.sector_last\[1\]\[12\]$_SDFFCE_PN1P_/SI does not have access point
   [ERROR DRT-1231] Pin u_band_flush.queue\[0\]\[1\]$_DFFE_PP_/SE does not have access point

The stage now drops those nets' wires and routes again, up to three times (commit c3fa000). That
change has not been run. Its first attempt had also failed in detailed placement (DPL-0036 for
all 81 buffers), because the fill was locked with the placement before it was removed.

Sign-off
--------

Every check ran. Passing checks: lock, design, bench, coverage (99.6% of lines, 98.9% of
branches), mutants (26 of 30, 19 of 20), gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, corners, parasitics, constrained,
exceptions, sdc and goals. The remaining misses are in ``signoff/pending``.

=================  ===========================================  =========================================
Item               First run (commit 6b8178e)                   This run
=================  ===========================================  =========================================
setup, func SS     +35.5 ps                                     +8.5 ps
hold, func SS      +10.6 ps                                     -11.7 ps, 1 endpoint
hold, func FF      -2.1 ps, 4 endpoints                         -9.2 ps, 6 endpoints, all scan ``SI``
setup, shift SS    -2,855 ps (reset pin)                        +1,087 ps
removal, shift     -85 ps                                       none (reset pins held at 1)
clock slew, TT     151.7 ps, 33 pins (at most 60 ps)            81 ps, 1 pin
slew, FF           passed                                       0.328 ns at 17 pins (at most 0.32)
IR, VDD            3.58%                                        1.60%, 11.2 mV
IR, VSS            5.11%                                        1.80%, 12.6 mV
routing            29,707 Min_Area on M2 and others             passed, 766 mm of wire, 1,186,641 vias
DRC beyond stock   V1.M2.EN.2, M3.S.6, M2.S.6, V1.S.3, M2.S.2   none in 94 of 468 windows
GDS wires          9 missing                                    1 missing, see below
power              116.5 mW                                     116.5 mW, 87.9 of it in the macros
=================  ===========================================  =========================================

.. code-block:: text

   fail hold/func/SS: -0.011673 ns (at least 0), scan_in[7] to g_lane[2].u_lane.u_add.s2_larger[5]$_DFF_P_/SI
   fail slew/func/TT: 81 ps (at most 60), u_pose_history.address_a[2]$_DFFE_PP_/CLK; 1 of 16870 pins over
   pass drop/VDD: 1.5983 % (at most 3), 11.2 mV at g_depth[2].u_depth.u_bank_0.u_ram (155.834, 74.544)
   pass drop/VSS: 1.7971 % (at most 3), 12.6 mV at g_depth[4].u_depth.u_bank_0.u_ram (206.324, 119.52)
   note: 82700 markers lie in 16 rules that stock blocks break too, and are not judged

The worst setup path at SS runs from ``u_band_flush.flush_done_camera[0]`` to
``u_transform.u_dispatch.drop_count[1][6]``. At FF the worst is the band stream's input
``out_ready`` into the output buffer (+280 ps). The shift mode's worst setup is the FIFO clear
handshake into its synchronizer (+1,087 ps). Clock skew at the port registers is 42.6 ps on
``clk_core`` (at most 62.5) and 0.4 ps on ``clk_ingest`` at SS, with mean arrivals of 421 ps and
132 ps.

The missing GDS wire was made by the DEF trimming step itself: it dropped the end point of a
two-point path of its own, ``NEW M2 ( 60990 28197 ) ( 60993 * 0 )``, and so the 3 nm piece with it.
The step now drops a point only where a segment of the same run ends before it with the default
extension (commit e4444ef). On this database it then drops nothing, and on the first run's
database 24 points instead of 31, which accounts for the 7 wires that the first version left
missing there. The GDS was streamed again with the corrected step, and ``signoff run --only
lvs,drc`` on it passed every item: no wire of the database is missing from the GDS, and the deck
finds no class of marker beyond a stock block's in the same 94 windows (82,700 stock markers).

Own scripts on this database: the scan shift passed on all eight chains (199 s), and the
four-state reset run passed on the RTL.

The hand-off views were then written from this database by ``flow/scripts/views.tcl`` for the slow
and the fast corner, each in a session of its own. ``make views`` itself was not used for them,
since a run of it with another thread count had restarted synthesis and was stopped: the stage
stamps hash the command line, thread count included.
