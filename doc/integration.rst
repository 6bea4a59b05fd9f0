Themisto-LDP integration and hand-off
=====================================

Themisto-LDP is delivered as one hard block for each compute side of the SoC. This note gives you
what the chip integration needs beyond the ports and packets of the interface document: the
views, the memory release that shaped the block, its clocks, resets, scan, power and the figures
measured on it. Figures name the run that made them, and the run records hold the details.

Views
-----

``make views`` writes the hand-off views of the signed-off database ``7_eco.odb`` under
``build/flow/views``. Each timing view is written in a session that loads one corner and reads
the parasitics extracted by the ECO stage (``7_eco.spef``) before the constraints, as sign-off
does. The first lines of each text view name its corner and its source database. In the Liberty
models this is the ``comment`` attribute of the library.

===============================  ===========  ================================================
File                             Corner       Contents
===============================  ===========  ================================================
``themisto_ldp.gds``             any          layout (copy of ``7_eco.gds``), with the three
                                              SRAM shapes as empty kit cells
``themisto_ldp.lef``             any          abstract, see `Pins and layers`_
``themisto_ldp.v``               any          routed netlist
``themisto_ldp_slow.lib``        slow         timing model at SS, 0.63 V, 100 C
``themisto_ldp_fast.lib``        fast         timing model at FF
``themisto_ldp_slow.spef``       slow         parasitics of ``7_eco.spef``
``themisto_ldp_fast.spef``       fast         the same parasitics
``themisto_ldp_func_slow.sdc``   slow         functional constraints, ``scan_en`` held at 0
``themisto_ldp_func_fast.sdc``   fast         functional constraints, ``scan_en`` held at 0
``themisto_ldp_shift_slow.sdc``  slow         scan shift constraints
``themisto_ldp_shift_fast.sdc``  fast         scan shift constraints
===============================  ===========  ================================================

The kit has one extraction rule set, so both SPEF files carry the same RC. The constraints are
written for each corner because every port delay counts from the register nearest the mean clock
arrival, and that register is chosen again at each corner. The slow and fast files differ only in
those register names.

Timing model
~~~~~~~~~~~~

Each model is written by ``write_timing_model`` from the functional constraints with the driving
cells of all inputs removed, because a driving cell adds its delay to every arc. With the
``BUFx4`` of the constraints on the clock ports, the insertion delay of ``clk_core`` read 321.0 ps at
the slow corner instead of 298.2 ps, and every clock-to-output arc was 18 to 25 ps later (7 to
10 ps at the fast corner). The drivers of the block ports are timed in your design.

The model holds the clock insertion delay of the block as clock tree path arcs. With ideal
clocks, OpenSTA takes that insertion out of each arc, as it does for your registers before the
tree.
Once your trees are built, propagate the clocks so that the arcs count as written. ``VDD`` and
``VSS`` appear in the model as input pins without arcs, while the routed netlist has no supply
ports.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/model_compare.sh`` times a few boundary arcs twice at each corner. The flat side reads
the database, its SPEF and the sign-off form of ``func.sdc`` with propagated clocks, then sets
the port delays of the measured ports to 0 against the clock edge at the clock port, the clock
uncertainty to 0 and no driving cell. The model side instantiates the model once in an empty top
with the same clocks, propagated through no wire, and 10 fF on every output. A setup arc is the
period less the slack, a hold arc is the negative hold slack and a clock-to-output arc is the
arrival at the port. The script fails where the two sides differ by more than 5 ps, the hold
margin that the ECO leaves on the paths of the block.

The figures below come from ``7_eco.odb`` of the third flow run, the signed-off database
(``make model-compare``, record ``runs/2026-12-23-third-signoff.rst``). The last column is flat
timing with every derate removed.

===============  ==============  ======  =======  =======  ==========  ===============
Port             Arc             Corner  Flat ps  Model    Difference  Flat without
                                                  ps       ps          derate ps
===============  ==============  ======  =======  =======  ==========  ===============
``in_data[0]``   setup           slow    131.1    116.2    -14.8       116.2
``in_data[0]``   hold            slow    21.6     7.8      -13.9       7.8
``in_ready``     clock to out    slow    710.8    690.8    -20.0       676.9
                 (max)
``in_ready``     clock to out    slow    243.1    671.2    +428.2      255.9
                 (min)
``out_data[0]``  clock to out    slow    617.8    603.0    -14.9       588.4
                 (max)
``out_data[0]``  clock to out    slow    536.6    602.3    +65.7       564.8
                 (min)
``out_ready``    setup           slow    233.8    185.5    -48.3       185.5
``out_ready``    hold            slow    242.6    208.3    -34.2       208.3
``in_data[0]``   setup           fast    66.1     57.9     -8.1        57.9
``in_data[0]``   hold            fast    55.7     47.7     -8.0        47.7
``in_ready``     clock to out    fast    430.9    417.7    -13.3       410.4
                 (max)
``in_ready``     clock to out    fast    149.1    416.4    +267.3      157.0
                 (min)
``out_data[0]``  clock to out    fast    365.9    355.6    -10.2       348.4
                 (max)
``out_data[0]``  clock to out    fast    318.5    354.6    +36.1       335.3
                 (min)
``out_ready``    setup           fast    164.2    132.2    -31.9       132.2
``out_ready``    hold            fast    172.3    152.1    -20.2       152.1
===============  ==============  ======  =======  =======  ==========  ===============

Every arc differs by more than 5 ps, so the check fails on these views and is listed as a miss
of the hand-off. A model of the wrong corner fails by far more (up to 274 ps with the fast model
at the slow corner, on the second run's views).

Where the model is off
~~~~~~~~~~~~~~~~~~~~~~

Where an arc of the model is off by more than a few picoseconds, consider these causes in turn.

* Hold at the outputs. The model has one clock-to-output arc for each output, taken from the
  latest path, and your timer uses it for early paths too. The earliest flat path to ``in_ready``
  arrives at 243.1 ps at the slow corner against 671.2 ps in the model, so hold at a register that
  ``in_ready`` or ``out_*`` feeds reads up to 428 ps better than it is. Time hold on these paths
  flat, with ``themisto_ldp.v`` and the corner's SPEF read with ``read_spef -path`` for the block
  instance.
* Derates. ``write_timing_model`` leaves every derate out, and the setup and hold arcs of the
  model equal flat timing without derates to 0.1 ps. They miss the 5% on-chip variation of the
  block, 8 to 48 ps on these arcs. Your derates apply to the model's clock-to-output arcs as cell
  delays but not to its setup and hold arcs. With 5% early and late on cells, the latest
  clock-to-output becomes 8 to 15 ps pessimistic, and the setup and hold arcs stay as in the
  table. Add the table's difference as margin on the input arcs, or time them flat.
* Output load. The model's clock-to-output grows faster with load than flat timing does. On the
  rising ``in_ready`` at the slow corner without derates it exceeds flat timing by 4 ps at
  2.88 fF and by 16 ps at 46 fF.
* Driving cell on the clock ports. The views carry none. A model written from constraints with
  ``set_driving_cell`` counts that cell's delay into every arc, about 20 ps through each clock port
  at the slow corner.
* SRAM views. The SRAM views of the kit are typical only, so each path through a macro is an
  estimate at the slow and fast corners, in flat timing and in the model alike. The setup and
  hold arcs of ``in_data[0]`` end at the write data pin of the register file of the ingest FIFO
  (``u_ingest.u_fifo_ram_lo.u_ram``), whose setup and hold times are the typical ones at both
  corners.

Pins and layers
~~~~~~~~~~~~~~~

The abstract is 257.58 um by 171.72 um. Every signal pin is a single shape 0.2 um deep and
0.024 um wide on the edge of the block:

=================================================================  =====  ======  =====  ==================
Pins                                                               Count  Edge    Layer  Span along the
                                                                                         edge (um)
=================================================================  =====  ======  =====  ==================
``in_valid``, ``in_data[127:0]``, ``in_ready``                     130    west    M4     y 61.10 to 110.66
``out_valid``, ``out_last``, ``out_data[127:0]``, ``out_ready``    131    east    M4     y 60.91 to 110.86
``clk_ingest``, ``clk_core``                                       2      south   M5     x 127.78, 129.79
``rst_ingest_n``, ``rst_core_n``                                   2      south   M5     x 125.76, 131.76
``scan_out[7:0]``, ``scan_in[7:0]``, ``test_mode``, ``scan_en``    18     south   M5     x 115.87 to 124.06
``status_*``, ``status_point_drops[15:0]``                         20     south   M5     x 133.54 to 142.68
``VSS``                                                            1      inside  M9     47 straps
``VDD``                                                            1      inside  M9     47 straps
=================================================================  =====  ======  =====  ==================

``VSS`` and ``VDD`` are vertical M9 straps 1.6 um wide, 5.4 um apart on each rail and 2.7 um from
each other. The ``VSS`` straps start at x = 3.36 um and the ``VDD`` straps at x = 6.06 um, and all
run from y = 2.15 um to about 169.6 um. M8 has no pin.

The abstract obstructs M1 to M9 and the threshold voltage layers with one rectangle from (0, 0)
to (257.58, 171.107) um on each layer, so you can route nothing over the block, and the M9
obstruction covers the supply straps too. Your bumps land on the straps from above. The
0.61 um strip along the north edge above the obstruction holds no shape of the block.

Memory release
--------------

The memory release withdrew the 256x64 single-port shape, on which the plan had put one z-buffer
bank per camera. The memory set-up script (``flow/scripts/memory_setup.tcl``) builds the views
of the three shapes in use from the installed kit and refuses ``fakeram_256x64`` by name. Each
camera's z-buffer is two ``fakeram7_128x64`` banks, selected by the low bit of the word address,
with the same capacity. The depth-test loop keeps its four cycles from bank grant to write and
the lanes keep their rate:

================================  ================  ================  ================
Figure                            Before rebank     After, RTL        After, routed
================================  ================  ================  ================
Depth-test loop, grant to write   4 cycles          4 cycles          4 cycles
Sustained throughput              46.875 pairs      46.875 pairs      46.875 pairs
                                  per 1,000 cycles  per 1,000 cycles  per 1,000 cycles
================================  ================  ================  ================

The figures after the rebank are printed by the testbench's workload run (``+test=workload``):
on the RTL by sign-off's bench check, and on the routed netlist by sign-off's gate-level check,
which runs the same bench on the netlist of the signed-off database (third sign-off run). The
figures before the rebank are the plan's, not measured: no RTL with 256x64 banks was written,
because the rebank was decided before the RTL.

Clocks and port timing
----------------------

``clk_core`` (800 MHz) and ``clk_ingest`` (400 MHz) are asynchronous to each other. Every port
budget of the constraints counts from the mean arrival of its clock at the block's registers,
so the block's clock ports must be driven in step with the fabric's registers at that mean. The
routed design's mean insertion delay at the slow corner is 318 ps on ``clk_core`` and 66 ps on
``clk_ingest`` (third run's signed-off database, ``scripts/layout_targets.tcl``). Budgets at the ports:

=======================  ===================  =============================================
Ports                    Clock                Budget inside the block
=======================  ===================  =============================================
``in_*`` (west)          ``clk_ingest``       1.1 ns of the 2.5 ns period is outside
``out_*`` (east)         ``clk_core``         0.5 ns of the 1.25 ns period is outside
``status_*``, scan       their chain's clock  40% of the period is outside
``rst_core_n``,          none                 asynchronous, at most 1.25 ns to the
``rst_ingest_n``                              synchronizers
=======================  ===================  =============================================

Resets
------

Each reset pin is asynchronous and active low, and must stay low for at least 20 ns. Either may
be asserted alone. The interface document gives what each reset clears and what the block does
on the ports while the other domain is in reset.

Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``: chain 0 holds the ingest-clock flops
and chains 1 to 7 the core-clock flops: 15 flops in chain 0, 2,402 in chains 1 to 6 and 2,403
in chain 7. Shift at up to 100 MHz with ``test_mode`` and ``scan_en`` at 1 and both reset pins
held high. ``SDFH`` scan flops have only an
inverted output, so each chain inverts at every flop whose ``QN`` drives the next ``SI``. The
chain order and polarity come from the flow's record of the chains (``build/flow/scan_chains.tcl``).

Power
-----

VDD and VSS enter on M9 from a bump array at 50 um pitch for each rail, with 16 um pads and a VDD
and VSS pair over the centre of the z-buffer array. M8 and M9 carry power only, and no signal is
routed above M7. The block's static drop is computed with ideal supplies at the bumps, so the
drop of the package and of the SoC's bumps comes on top of it, and the block's limit of 3% per rail
is its whole share.

The static drop on the workload at the slow corner is 1.60% on VDD (11.2 mV) and 1.80% on VSS
(12.6 mV), for 116.6 mW of which 87.9 mW is in the macros (third sign-off run).

Estimates
---------

The kit's SRAM and register file views are typical only. Every figure that involves a macro is
therefore an estimate at the slow and fast corners: paths into and out of the 22 macros (each
derated by 10% in the constraints), the model arcs that end at the ingest FIFO's register file,
the macros' power (taken from the specification) and so the IR drop, which is carried mostly by
the macros' 87.9 mW.
