First sign-off run on a routed database
=======================================

The first routed database (commit 6b8178e, routed by the flow's CTS, routing and final scripts run
stage by stage from the placed database) was judged by ``signoff run`` in five parts, each with
its own ``--out``: timing, layout, logic, decks, and gatesim with coverage, size, goals and record.
Every check of the configuration ran except lock, design, bench and mutants, which CI runs on every
landing. The run was dirty on purpose, to list every miss.

What passed
-----------

=============  =============================================================================
Check          Result
=============  =============================================================================
size           105,315 cells at synthesis, 16,870 registers
coverage       99.6% of lines, 98.9% of branches
gatesim        all ten runs on the synthesized and the final netlist, from three random starts
               and from all ones; the workload run on the final netlist prints
               ``pairs_per_kcycle 46.875`` and ``depth_loop_cycles 4``
equiv, rtl     final netlist equal to the synthesized one, and to the RTL
structure      passed
placement      112,074 placed cells, 15,770 um2 of cells, core 253.26 x 167.40 um
macros, grid   passed
antenna        passed (the kit has no antenna rules)
power          116.5 mW on the workload at the slow corner, 87.9 mW of it in the macros
               (the specification's macro figures)
constrained,   passed, 88,303 timed endpoints, 13 exceptions over 82 endpoints
exceptions,
sdc
corners,       passed
parasitics,
electrical
=============  =============================================================================

What missed, and why
--------------------

=====================  ==================================  =====================================
Item                   Figure                              Cause
=====================  ==================================  =====================================
slack hold func FF     -2.1 ps, 4 of 35,532 endpoints      scan shift paths into ``SI``; left for
                                                           the ECO stage
slack setup shift      -2,855 ps, rst_core_n to the core   the crossing's max delay from
                       reset's synchronizer in the ingest  ``clk_core`` also caught the reset pin,
                       domain                              whose input delay was set on that clock
slack removal shift    -85 ps at the core reset            reset pins timed as tester inputs with
                       synchronizer                        a minimum delay of 0
clocks slew TT         151.7 ps (at most 60), 33 of        ingest tree leaves placed on the trunk,
                       16,870 pins                         40 um from their flops, and the ingest
                                                           reset synchronizer placed by its pin
                                                           on the south edge, 110 um away
ir                     VDD 3.58%, VSS 5.11% (at most 3%)   M8 and M9 at 10.8 um pitch, and no VSS
                                                           bump within 30 um of the east edge
routing                29,707 Min_Area on M2, 7,974        the final stage extracted parasitics
                       Corner_Spacing on M3 and others     before it wrote the database, which
                                                           drops the router's 187,572 patches
drc                    V1.M2.EN.2 (24,064 in 94 of 468     the same lost patches: bare VIA12 and
                       windows), M3.S.6, M2.S.6, V1.S.3,   VIA23 stacks keep only their 5 nm pads
                       M2.S.2
lvs gds/wires          9 M2 wire ends missing from the     the router writes a 3 nm end point
                       GDS                                 with an extension of 0, and the GDS
                                                           reader applies it to the path's end
crossings              the FIFO RAM entry matches no       the crossing is inside the
                       crossing                            ``fakeregfile_64x64`` macro, which
                                                           sign-off does not see into
=====================  ==================================  =====================================

The slack at the slow corner in the functional mode was +35.5 ps for setup and +10.6 ps for hold.
The flow's own extraction had read +254 ps of setup on the same database, so that figure is not
used for closure.

The patch loss was confirmed on the database itself: a DEF written from ``5_2_route.odb`` holds
187,572 ``RECT`` patches, and the one written by the final stage 314, all in via definitions.

.. code-block:: text

   rules/Min_Area/M2 fail 29707 ... _000033_ at 187.857 160.875 um ...
   rule/V1.M2.EN.2: 24064 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   fail drop/VSS: 5.1099 % (at most 3), 35.8 mV at g_depth[5].u_depth.u_bank_1.u_ram (239.048, 96.816)
   fail slew/func/TT: 151.73 ps (at most 60), u_ingest_reset.u_second_stage/CLK; 33 of 16870 pins over

Fixes
-----

* The final and ECO stages write the database, DEF, netlist and GDS before they extract
  parasitics. The final stage keeps its SPEF for the ECO stage, which no longer extracts before
  it edits.
* The GDS is streamed from a copy of the DEF without the router's zero-extension end points of
  9 nm or less (``flow/scripts/trim_def_ends.py``). On this database that drops 31 points.
* The shift mode holds both reset pins at 1, since the tester keeps them inactive through the
  shift. The ``other`` crossing entry for the reset pins in shift and the FIFO RAM entry are
  removed from the configuration. Timing the pins instead with a maximum delay, as the functional
  mode does, left a port-to-port path from ``rst_ingest_n`` to ``in_ready`` through the bypass
  that missed by 2.1 ns, so that variant was not taken.
* The clock tree stage moves the ingest reset synchronizer beside the FIFO's write side, moves
  each ingest tree buffer to the centre of its flops, and sizes up every tree buffer whose sinks
  see more than 45 ps of slew at the slow corner. The SRAM clock buffers weigh distance at 0.3 ps
  per um instead of 0.1 when they choose a tree net.
* M8 and M9 straps are at 5.4 um pitch instead of 10.8, and the IR feed points include the bump
  pads that overlap the die's edge. With the edge pads alone, VSS fell from 5.11% to 3.93% on
  this database.

Not checked in this run: lock, design, bench and mutants (run in CI), and the own scripts other
than the layout targets, which passed: SLVT 8.7% of cells, routed utilization 58.2%, insertion
delay 322 ps on ``clk_core`` and 52 ps on ``clk_ingest`` at the slow corner.
