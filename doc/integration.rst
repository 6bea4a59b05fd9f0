Themisto-LDP integration and hand-off
=====================================

Themisto-LDP is delivered as one hard block for each compute side of the SoC. This note gives you
what the chip integration needs beyond the ports and packets of the interface document: the
views, the memory release that shaped the block, its clocks, resets, scan, power and the figures
measured on it. Figures name the run that made them, and the run records hold the details.

Changes in release 1.3
----------------------

Release 1.3 is a new layout with release 1.2's ports, pins, outline, floorplan, clocks and
constraints. Its function differs in two places. ``in_ready`` falls as soon as either reset pin
falls (section Resets), and a four-lane build starts points at least 13 cycles apart in place
of 16. The scan chains are ordered along the clock tree's leaves, and the block has fewer
hold-repair buffers. The scan chains keep their ports, clocks and lengths, but the flops in
each chain and their order are new, so take ``build/flow/scan_chains.tcl`` of this release for
the top's scan shift.

Release 1.3 is not signed off, because sign-off's ``rtl`` check stays open (release notes,
section Release 1.3). Its power, IR and clock figures are therefore not given here, and the
figures below are release 1.2's unless they name release 1.3's build.

Changes in release 1.2
----------------------

Release 1.2 changes one status rule under the RTL freeze. ``status_drop`` is set when a point is
dropped, for any reason, or when a pair is dropped because its camera is not ready. A pair that
fails the exact frustum test no longer sets it and is counted in its band header alone, so in
ordinary traffic the bit stays low and a set bit now points to a fault or a configuration error.
Ports, pins, outline, ``status_point_drops``, the band headers and the other status bits are
unchanged. The change is a gate-level patch on release 1.1's routed database, which removes one
AND4 and moves two pins in the flag's next-state logic (see the flow guide, section Functional
ECO). Its database is ``build/eco/status_drop/flow/8_eco.odb``, and ``make eco-views`` writes its
views under ``build/eco/status_drop/flow/views`` with the same files as below.

For timing, only ``status_drop`` moved. ``scripts/model_shift.py`` compared the boundary models of
release 1.1's database with those of the ECO database, both from the release build (run record
``2026-12-24-release12-uninterrupted.rst``). Of 439 arcs in each model, ``status_drop``'s
clock-to-output arc from ``clk_core`` is later by 1.21 ps (slow, late), 1.30 ps (slow, early),
0.53 ps (fast, late) and 0.54 ps (fast, early). Every other arc moved by 0.031 ps or less; none was
added or removed. The clock tree, the supply grid and every other net but one neighbour are the
base's, so the clock, IR and power figures below hold for release 1.2. Sign-off of the release
build's ECO database gave +4.3 ps of setup, +20.9 / +13.5 / +7.0 ps of hold and 116.6 mW, and its
boundary models stay within 2.0 ps of flat timing at every signal port.

Views
-----

``make views`` writes the hand-off views of release 1.1's signed-off database ``7_eco.odb`` under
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
``themisto_ldp_slow_late.lib``   slow         late arcs at SS, 0.63 V, 100 C
``themisto_ldp_slow_early.lib``  slow         early arcs at SS
``themisto_ldp_fast_late.lib``   fast         late arcs at FF, 0.77 V, 0 C
``themisto_ldp_fast_early.lib``  fast         early arcs at FF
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

Timing models
~~~~~~~~~~~~~

Each corner has a late and an early library for the one cell ``themisto_ldp``. Read them as the
maximum and minimum libraries of the corner:

.. code-block:: tcl

   read_liberty -max themisto_ldp_slow_late.lib
   read_liberty -min themisto_ldp_slow_early.lib

OpenSTA then takes clock-to-output delays and output transitions of late paths from the late
library and those of early paths from the early one. Both libraries carry the same setup, hold
and clock tree path arcs, because OpenSTA takes setup arcs and clock tree path arcs from the
``-max`` library and hold arcs from the ``-min`` library.

The arcs are measured on the signed-off database with its SPEF and the block's own 5% on-chip
variation (10% on the SRAMs), so the block's derates are inside every arc. Put no derate on the
block instance. If your constraints derate all cells, set the block's instance back to 1:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_cells u_themisto_ldp]
   set_timing_derate -late 1.0 -cell_delay [get_cells u_themisto_ldp]
   set_timing_derate -early 1.0 -cell_check [get_cells u_themisto_ldp]
   set_timing_derate -late 1.0 -cell_check [get_cells u_themisto_ldp]

Every arc counts from the clock edge at the block's clock pin, and includes the block's own
clock tree. The arcs are tables:

====================  ==================================  ======================================
Arc                   Table axes                          Grid
====================  ==================================  ======================================
setup and hold        data slew at the pin, clock slew    5 to 250 ps, and 10 to 120 ps
                      at the clock pin
clock to output,      clock slew, output load             10 to 120 ps, and 1 to 128 fF
output transition
clock tree path       clock slew                          10 to 120 ps
====================  ==================================  ======================================

The last grid point is each pin's limit in the library (``max_transition`` on inputs and clocks,
``max_capacitance`` on outputs), so your timer flags a port driven or loaded beyond the measured
range instead of extrapolating. The input capacitance is the port's pins and wire.

The clock tree path arcs give the mean early and late arrival of each clock at the block's
registers. With ideal clocks, OpenSTA takes the clock tree path delay out of the block's arcs,
the late one out of late clock-to-output and hold arcs and the early one out of early
clock-to-output and setup arcs, so that the block's registers are timed as if their tree were
ideal, as yours are before the tree. On the slow models at 30 ps clock slew it took 441.6 ps and
386.3 ps out of the ``clk_core`` arcs, 8 ps more than the tables' 433.3 and 378.6 ps at that
slew (``runs/2026-12-23-boundary-models.rst``). Once your trees are built, propagate the clocks, and the arcs count as
written.

``test_mode`` and ``scan_en`` have no arcs, because they are held at 0 in functional mode.
``VDD`` and ``VSS`` are power and ground pins of the cell, while the routed netlist has no supply
ports.

Each reset synchronizer (``ldp_reset_sync``) is two ``DFFASRHQNx1`` flops. Its pin clears the
first stage and sets the second, and the second stage's ``QN``, inverted, is the synchronizer's
reset. ``rst_ingest_n`` drives the ingest domain's synchronizer (``u_ingest_reset``), and
``rst_core_n`` drives the core domain's (``u_core_reset``) and one on ``clk_ingest``
(``u_core_reset_ingest``). The two synchronizers on ``clk_ingest`` gate ``in_ready`` directly, so
a falling pin makes ``in_ready`` fall between clock edges through a second stage's ``SETN`` to
``QN`` arc. Every other port that a reset pin reaches, it reaches through clocked flops. The reset
pins have no setup or hold arcs, because they are asynchronous to both clocks, and each has one
arc to ``in_ready``:

==================  ============  ==============================  ================================
Pin                 Output        Arc                             Table axes
==================  ============  ==============================  ================================
``rst_core_n``      ``in_ready``  ``combinational_fall``,         data slew at the pin, 5 to 250
                                  positive unate                  ps, and output load, 1 to 128 fF
``rst_ingest_n``    ``in_ready``  ``combinational_fall``,         data slew at the pin, 5 to 250
                                  positive unate                  ps, and output load, 1 to 128 fF
==================  ============  ==============================  ================================

OpenSTA reads ``combinational_fall`` as a single arc from a falling pin to a falling port and
times it like any combinational cell arc, late from the late library and early from the early
one. A rising pin only releases the second stage's set, which leaves ``in_ready`` as it is, so the
models have no arc for it. Flat timing still shows that release through the flop's unconditional
set arc. The arc's output transition is the port's own, which OpenSTA takes from the worst of all
arcs to ``in_ready``.

The arc starts at the pin with no clock, so your timer reports it as unconstrained unless your
constraints bound it. The flow bounds the path from either reset pin to ``in_ready`` at 2000 ps,
including the port's 1100 ps output delay, which leaves 900 ps for the arc. Sign-off does not time
this path, because it runs through the synchronizers' preset and clear arcs, which sign-off leaves
off. The arcs of release 1.3's models at 20 ps and 8 fF, the grid point nearest the 10 fF load of
the constraints:

================  ======  ======================  ======================
Pin               Corner  Late ps                 Early ps
================  ======  ======================  ======================
``rst_core_n``    slow    487.7                   414.5
``rst_ingest_n``  slow    538.7                   440.6
``rst_core_n``    fast    295.9                   252.8
``rst_ingest_n``  fast    319.4                   264.9
================  ======  ======================  ======================

The release of the two synchronizers at a ``clk_ingest`` edge is part of the clock-to-output arcs
of ``in_ready``. No path from ``clk_core`` reaches the port, and the measurement stops on any output
that two clocks reach.

Scan shift at the top
~~~~~~~~~~~~~~~~~~~~~

No shift-mode model is delivered, because the functional models already hold the shift paths
at the ports. The arcs of ``scan_in[7:0]`` end at each chain's first ``SI`` pin and those of
``scan_out[7:0]`` start at each chain's last flop, and both modes clock these flops through the
same tree, since the clock gates' test enable changes no delay. Time the scan ports in shift with
the functional models and your shift clock (100 MHz at most), where these arcs leave several
nanoseconds.

Shift mode holds both resets high by case analysis, so the one port that only shift mode times
is ``scan_en``. Drive it within the budget of the shift constraints
(``themisto_ldp_shift_*.sdc``): at most 3 ns of the 10 ns shift period outside the block, against
the mean arrival of ``clk_core`` at the block's registers. Sign-off times the block in shift mode
with these budgets.

Model against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

``make model-compare`` (``scripts/model_compare.sh``) times every signal port of the functional
mode twice at each corner, flat and through the models, and fails where an arc differs by more
than 5 ps, the hold margin that the ECO leaves on the block's paths. The flat side reads the
database, its SPEF and the sign-off form of ``func.sdc`` with propagated clocks, sets every port
delay to 0 against the clock edge at the clock port, no clock uncertainty and no driving cell,
and takes each arc from the worst path for a rising and a falling port. It runs one session for
each corner, input slew and output load, with the slew and load set before the first timing. The
model side instantiates the two libraries once in an empty top with the same clocks, derates the
top's cells by 5% and sets the block's instance back to 1 as shown above. The points
lie between the grid points of the models: 12 and 48 ps on every input, clocks included, and 3,
10 and 40 fF on every output.

Both sides also time each reset pin's arc, late and early, from a falling pin to a falling
``in_ready`` at every load. The flat side keeps the flow's preset and clear arcs and removes the
reset pins' exceptions, as the models were measured, because the 2000 ps bound would otherwise set
the slack of ``in_ready`` and the hold exception would hide the early path. The worst difference
on the reset arcs is -0.3 ps, on release 1.3's build (run record ``2026-12-25-release13-build.rst``).

The figures below come from the views of the fourth flow run, the release 1.1 build
(``make signoff`` at commit 46867ad, record ``runs/2026-12-23-fourth-signoff.rst``). Each of the
four comparisons (two corners, two slews) covered 4,368 arcs: setup and hold of 138 inputs, and
clock-to-output and output transition, late and early, of 159 outputs at three loads, each for a
rising and a falling port. The table gives the worst arc of each class over both slews.

===========================  ======  =========================  =======  =======  ==========
Class                        Corner  Port, edge, load, slew     Flat ps  Model    Difference
                                                                         ps       ps
===========================  ======  =========================  =======  =======  ==========
setup                        slow    ``scan_in[1]``, fall,      -94.9    -94.7    +0.1
                                     12 ps
hold                         slow    ``scan_in[3]``, fall,      212.4    212.3    -0.2
                                     12 ps
clock to output, late        slow    ``scan_out[4]``, fall,     616.8    615.4    -1.4
                                     40 fF, 48 ps
clock to output, early       slow    ``scan_out[4]``, fall,     544.8    543.6    -1.3
                                     40 fF, 48 ps
output transition, late      slow    ``scan_out[7]``, rise,     135.8    133.7    -2.0
                                     40 fF
output transition, early     slow    ``scan_out[7]``, rise,     135.7    133.7    -2.0
                                     40 fF
setup                        fast    ``in_data[117]``, rise,    71.3     71.3     -0.1
                                     12 ps
hold                         fast    ``scan_in[5]``, fall,      163.2    163.1    -0.1
                                     12 ps
clock to output, late        fast    ``scan_out[4]``, fall,     356.3    354.9    -1.4
                                     40 fF, 12 ps
clock to output, early       fast    ``scan_out[4]``, fall,     320.3    319.1    -1.2
                                     40 fF, 48 ps
output transition, late      fast    ``scan_out[4]``, rise,     68.6     66.6     -2.0
                                     40 fF
output transition, early     fast    ``scan_out[4]``, rise,     68.6     66.6     -2.0
                                     40 fF
===========================  ======  =========================  =======  =======  ==========

No arc differs by more than 5 ps, so ``make model-compare`` passes. The largest differences are
at 40 fF, between the grid's 32 and 64 fF, where the tables interpolate a delay and a transition
that are not quite linear in the load. The models err early there, by at most 1.4 ps on delay,
which makes late paths optimistic by that much, so keep 2 ps of your setup margin for the
block's outputs at loads between grid points. The same check rejects models of the wrong corner
and release 1.0's single model (``runs/2026-12-23-boundary-models.rst``).

Known differences
~~~~~~~~~~~~~~~~~

* Slews at a shared gate. The models take each input's arcs with every input at the same slew.
  Where two inputs meet at one gate, OpenSTA carries the worse slew on, so a port's arc can
  depend a little on its neighbours' slews. The comparison drives every input alike, as the
  models were measured.
* Wire at the top. The input capacitance is a lump, and the clock-to-output tables are indexed
  by the total load. Your timer reduces the top's wire on each port net as it does for any cell.
* SRAM views. The SRAM views of the kit are typical only, so each path through a macro is an
  estimate at the slow and fast corners, in flat timing and in the models alike. The setup and
  hold arcs of ``in_data`` and ``in_valid`` end at the write pins of the ingest FIFO's register
  files (``u_ingest.u_fifo_ram_lo.u_ram`` and ``u_fifo_ram_hi``), whose setup and hold times are
  the typical ones at both corners.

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
``clk_ingest`` (``scripts/layout_targets.tcl`` on release 1.2's ECO database, run record
``2026-12-24-release12-uninterrupted.rst``; the third run's database gave the same). Budgets at the ports:

=======================  ===================  =============================================
Ports                    Clock                Budget inside the block
=======================  ===================  =============================================
``in_*`` (west)          ``clk_ingest``       1.1 ns of the 2.5 ns period is outside
``out_*`` (east)         ``clk_core``         0.5 ns of the 1.25 ns period is outside
``status_*``, scan       their chain's clock  40% of the period is outside
``rst_core_n``,          none                 asynchronous, at most 1.25 ns to the
``rst_ingest_n``                              synchronizers, and in the flow 2 ns to
                                              ``in_ready`` with its 1.1 ns output delay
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

The static drop on the workload, with the power of the typical corner (sign-off's power
corner), is 1.60% on VDD (11.2 mV) and 1.80% on VSS (12.6 mV), for 116.6 mW of which 87.9 mW is in the macros (third sign-off run). Sign-off of
release 1.2's ECO database gave the same worst drop, 1.80% (12.6 mV), and 116.6 mW, of which
87.9 mW in the macros (run record ``2026-12-24-release12-uninterrupted.rst``).

Estimates
---------

The kit's SRAM and register file views are typical only. Every figure that involves a macro is
therefore an estimate at the slow and fast corners: paths into and out of the 22 macros (each
derated by 10% in the constraints), the model arcs that end at the ingest FIFO's register file,
the macros' power (taken from the specification) and so the IR drop, which is carried mostly by
the macros' 87.9 mW.
