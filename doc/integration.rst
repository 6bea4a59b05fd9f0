Themisto-LDP integration and hand-off
=====================================

Themisto-LDP is delivered as one hard block for each compute side of the SoC. This note gives you
what the chip integration needs beyond the ports and packets of the interface document: the
views, the memory release that shaped the block, its clocks, resets, scan, power and the figures
measured on it. Figures name the run that made them, and the run records hold the details.

Views
-----

``make views`` writes the hand-off views of the final database under ``build/flow/views``. They
are written from the database of the second sign-off run, which still misses hold on six scan
paths (see the run records), because the ECO stage has not yet finished:

=============================  ==========================================================
File                           Contents
=============================  ==========================================================
``themisto_ldp.gds``           layout, with the three SRAM shapes as empty kit cells
``themisto_ldp.lef``           abstract: pins, and every occupied layer as obstruction
``themisto_ldp.v``             routed netlist
``themisto_ldp_slow.lib``      timing model at SS, 0.63 V, 100 C
``themisto_ldp_fast.lib``      timing model at FF
``themisto_ldp_slow.spef``     parasitics at the slow corner, and likewise ``_fast``
``themisto_ldp.sdc``           the functional constraints with ``scan_en`` held at 0
=============================  ==========================================================

Each timing model is written in a session that loads one corner only, because a model written
with several corners loaded takes the slow clock-to-output at the fast corner too. The models
count the clock ports' driving cell (``BUFx4``) into every arc, about 25 ps. Time the block flat
with its netlist and SPEF where hold at the boundary is close.

The SRAM timing views of the kit are typical only, so every path through a macro is an estimate
at the slow and fast corners, and so are the macros' power figures, which come from the
specification (1.5 mW per 128x64, 3 mW for the 64x256, 2 mW per register file).

Memory release
--------------

The memory release withdrew the 256x64 single-port shape, on which the plan had put one z-buffer
bank per camera. The memory set-up script (``flow/scripts/memory_setup.tcl``) builds the views
of the three shapes in use from the installed kit and refuses ``fakeram_256x64`` by name. Each
camera's z-buffer is two ``fakeram7_128x64`` banks, selected by the low bit of the word address,
with the same capacity. The depth-test loop keeps its four cycles from bank grant to write and
the lanes keep their rate:

================================  ===============  ===============  ===================
Figure                            Before rebank    After, RTL       After, routed
================================  ===============  ===============  ===================
Depth-test loop, grant to write   4 cycles         4 cycles         4 cycles
Sustained throughput              46.875 pairs     46.875 pairs     46.875 pairs
                                  per 1,000 cycles per 1,000 cycles per 1,000 cycles
================================  ===============  ===============  ===================

The figures after the rebank are printed by the testbench's workload run (``+test=workload``):
on the RTL by sign-off's bench check, and on the routed netlist by sign-off's gate-level check,
which runs the same bench on the final netlist. The figures before the rebank are the plan's,
not measured: no RTL with 256x64 banks was written, because the rebank was decided before the
RTL.

Clocks and port timing
----------------------

``clk_core`` (800 MHz) and ``clk_ingest`` (400 MHz) are asynchronous to each other. Every port
budget of the constraints counts from the mean arrival of its clock at the block's registers,
so the block's clock ports must be driven in step with the fabric's registers at that mean. The
routed design's mean insertion delay at the slow corner is 318 ps on ``clk_core`` and 66 ps on
``clk_ingest`` (second sign-off run's database, ``scripts/layout_targets.tcl``). Budgets at the ports:

=======================  ==================  =============================================
Ports                    Clock               Budget inside the block
=======================  ==================  =============================================
``in_*`` (west)          ``clk_ingest``      1.1 ns of the 2.5 ns period is outside
``out_*`` (east)         ``clk_core``        0.5 ns of the 1.25 ns period is outside
``status_*``, scan       their chain's clock 40% of the period is outside
``rst_core_n``,          none                asynchronous, at most 1.25 ns to the
``rst_ingest_n``                             synchronizers
=======================  ==================  =============================================

Resets
------

Each reset pin is asynchronous and active low, and must stay low for at least 20 ns. Either may
be asserted alone. The interface document gives what each reset clears and what the block does
on the ports while the other domain is in reset.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: chain 0 holds the ingest-clock flops
and chains 1 to 7 the core-clock flops, about 2,400 each. Shift at up to 100 MHz with
``test_mode`` and ``scan_en`` at 1 and both reset pins held high. ``SDFH`` scan flops have only an
inverted output, so each chain inverts at every flop whose ``QN`` drives the next ``SI``. The
chain order and polarity come from the flow's record of the chains (``build/flow/scan_chains.tcl``).

Power
-----

VDD and VSS enter on M9 from a bump array at 50 um pitch for each rail, with 16 um pads and a VDD
and VSS pair over the centre of the z-buffer array. M8 and M9 carry power only, and no signal is
routed above M7. The block's static drop is computed with ideal supplies at the bumps, so the
drop of the package and of the SoC's bumps comes on top of it, and the block's limit of 3% per rail
is its whole share.
