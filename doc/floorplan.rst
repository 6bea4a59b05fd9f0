Themisto-LDP floorplan and clocking
===================================

The block is a rectangle 1.5 times as wide as it is high. The ingest stream enters on the west
edge, the band stream leaves on the east edge, and clocks, resets, scan and status pins sit on the
south edge. The data flow runs from west to east: ingest FIFO and decoder, pose history, the
transform and the lanes in the middle, and the z-buffer array at the east edge. All sizes below
are derived in ``flow/scripts/floorplan.tcl`` and ``flow/scripts/macro_place.tcl`` from the
synthesized netlist and the macro sizes, and the scripts print the derivation.

Outline
-------

The starting utilization is the standard-cell area of the synthesized netlist, with every flop
counted at the area of its scan twin, plus the macro area, over the core area. It is 56%. The scan
flops are counted because the swap to ``SDFH`` comes after the outline is fixed and adds about a
quarter of each flop's area (``SDFHx1`` is 0.3645 um2 against 0.2916 um2 for ``DFFHQNx1``).

With a core margin m of 2.16 um on every side and a core area A, the die height H solves
(1.5 H - 2m)(H - 2m) = A, so H = (5m + sqrt(m^2 + 6A)) / 3. H is rounded up to whole pairs of
rows (0.54 um), which keeps the width 1.5 H on the site grid.

==========================================  ===============================
Quantity                                    First synthesis of the full RTL
==========================================  ===============================
Standard cells                              105,089 cells, 13,482 um2
Flops                                       16,830 swapped, 40 synchronizer
Standard cells at scan flop size            14,709 um2
Macros (22)                                 8,886 um2
Core area at 56%                            42,134 um2
Die                                         257.58 x 171.72 um
Core                                        253.26 x 167.40 um
Utilization with scan flops                 55.65%
==========================================  ===============================

The outline was recomputed from each synthesis until RTL freeze. ``floorplan.tcl`` now builds the
frozen outline and prints the derivation from the present netlist beside it as a check only,
because a new synthesis can derive a height one row pair lower. The CI floorplan check holds the
frozen die and core.

Regions and macros
------------------

Macros are placed in orientation R0 or MY only, because their pins lie on one vertical edge on
M4 and their obstructions cover M1 to M4. M5 and the layers above pass over them. An MY macro
has its pins on its east edge. Every macro is on the row and site grid, and rows are cut 2 um
around each macro, which is the halo that no standard cell enters. Taps are placed every 25 um.

============  ==========================================  ===================================
Region        Bounds                                      Contents
============  ==========================================  ===================================
West          core edge to the east edge of the pose      ingest FIFO register files 10 um
              RAM: 10 + 8.36 + 12 + 33.25 = 63.61 um      inside the edge (MY), the write
                                                          side between them and the pins,
                                                          decoder, pose history RAM (MY) in
                                                          the north half
Middle        from the west region to the z-buffer        transform and dispatcher, then the
              array                                       lanes from north to south, each
                                                          with its calibration RAM (MY) 12 um
                                                          into the region, centred on its
                                                          third of the height
East          z-buffer array and an 8 um strip for the    four columns of four banks, the
              band stream's port buffers                  crossbar and flush engine above and
                                                          below
============  ==========================================  ===================================

The z-buffer array is 4 x 16.72 + 2 x 16 + 1.08 = 99.96 um wide and 4 x 21.6 + 3 x 1.08 =
89.64 um high, and it is centred on the height of the east edge. Columns 1 and 3 are MY and
columns 2 and 4 are R0, so the pins of columns 1 and 2, and of columns 3 and 4, face each other
across a 16 um channel. Columns 2 and 3 stand back to back, 1.08 um apart. Camera c has bank 0
in column 1 (cameras 0 to 3) or 3 (cameras 4 to 7) and bank 1 beside it across the channel,
in row c mod 4 from the north, so that each channel holds the depth units of four cameras next to
their banks' pins.

The lanes are not held to their calibration RAMs, and placement puts most of each lane away from
its own RAM. A lane column between the transform and the array, each lane held around its RAM
during global placement, shortened the lane-to-RAM nets but lengthened the wire in all, and its
detailed route did not converge (run records of 2026-12-25 on the lane floorplans and the release
1.3 build). ``macro_place.tcl`` at commit 5c97321 draws it.

The crossbar enters each channel from its north and south mouths. A soft placement blockage
covers each mouth, 3 um either side of the array's edge, to keep the placer from filling the
mouths with logic. ``global_place.tcl`` reports each region's density after global placement in
``build/flow/reports/regions.txt``, and ``detail_place.tcl`` reports the global-route overflow in
each channel and mouth in ``build/flow/reports/mouths.txt``.

Pins
----

==========  =====  =============================================================
Edge        Layer  Pins, in order
==========  =====  =============================================================
West        M4     ``in_valid``, ``in_data[0]`` to ``[127]``, ``in_ready``, centred,
                   every 0.384 um
East        M4     ``out_valid``, ``out_last``, ``out_data[0]`` to ``[127]``,
                   ``out_ready``, centred, every 0.384 um
South       M5     ``clk_ingest`` and ``clk_core`` either side of the centre, then
                   ``rst_ingest_n`` to the west and ``rst_core_n`` to the east, the
                   scan pins further west and the status pins further east, every
                   0.48 um
==========  =====  =============================================================

Power grid
----------

=========  =========================  ===========================================
Layer      Width and pitch (um)       Use
=========  =========================  ===========================================
M1, M2     0.018, every row           follow pins
M5         0.12, 5.4                  straps
M6         0.288, 5.4                 straps
M7         0.544, 10.8                mesh
M8         1.6, 5.4                   mesh, power only
M9         1.6, 5.4                   mesh, power only, block pins
Macros     M5 0.12 every 2.16, M6     joins the SRAMs' M4 rails from M5
=========  =========================  ===========================================

VDD and VSS enter from a bump array at 50 um pitch for each rail, with 16 um pads and a VDD and
VSS pair over the centre of the z-buffer array. The M9 pitch of 5.4 um puts two or three straps of
each net under every pad. For the IR analysis, sign-off is fed at one point on each M9 strap under
each pad, including the pads that overlap the die's edge, since the array continues over the
neighbouring blocks. M8 and M9 carry power only, so they have twice the strap density of M7: at
10.8 um the first routed database dropped 3.6% on VDD and 5.1% on VSS. ``flow/scripts/bump_sources.tcl`` prints these points from the database, and they stand
in the ``[power]`` table of ``signoff/themisto_ldp.toml``, so they must be printed again whenever
the outline changes.

The cuts between M6 and M7 are spaced at 0.078 um and those between M8 and M9 at 0.114 um,
because the default via arrays break the deck's spacing rules there. The platform gives M8 and M9
no resistance, so the flow sets 8.4e-3 and 8.9e-3 ohm per square for them.

Clocking
--------

``clk_core`` enters at the centre of the south edge and drives one tree, balanced to its flops'
mean arrival. ``clk_ingest`` enters beside it and drives a small tree for the ingest write side
in the west. The SRAM clock pins keep a free clock. They are taken off before the trees are built
and hung afterwards, each through a buffer of its own, on the free part of the register tree, at
the point whose arrival brings the pin about 40 ps ahead of the flops' mean at the fast corner.
That lead covers most of the SRAMs' 50 ps input hold, which would otherwise cost about five hold
buffers at each of some 1,800 SRAM inputs, and it adds read time to cycle G+1 of the depth-test
loop. Clock wires are estimated on M5 (19 ohm/um), not at the platform's average.
