First placement of the full design
==================================

The full RTL with three lanes was synthesized and placed on the floorplan that the outline
script derived from it. Synthesis (ORFS, slow corner, LVT first) gave 105,089 cells, 16,870
flops and 13,482 um2 of cells, about twice the planned 50,000, so the specification's planned
size was corrected with ``LANES`` kept at 3.

.. code-block:: text

   synthesis: 105089 cells (16870 flops, 8124 buffers), 13482.0 um2 of cells, 22 macros of 8886.1 um2
   synthesis: LVT 17.1%, RVT 72.0%, SLVT 10.9% of cells
   die                     257.580 x 171.720 um (aspect 1.500)
   scan swap: 16830 flops swapped to SDFH, 40 synchronizer flops kept
   core chains: 2402 2402 2402 2402 2402 2402 2403 flops, spread 0.0%
   Design area 23781 um^2 56% utilization.

The first look at placed timing read -1,094 ps on ``clk_core``. The paths were all from
``scan_en``, which the flow times together with the functional paths: ``repair_design`` had
buffered its 16,830 loads as a chain of 36 ``BUFx16f`` cells, 2.2 ns long. With ``scan_en`` held
at 0 as the functional mode does, the functional paths meet timing:

.. code-block:: text

   u_transform.u_dispatch.drop_count[5][3]$_SDFF_PP0_/D  1180.27 1094.99   85.28 (MET)
   g_depth[5].u_depth.write_word[47]$_SDFFE_PP1P_/D      1175.25 1088.52   86.73 (MET)
   u_ingest.u_write.ready$_SDFF_PP0_/D                   2394.29 1550.63  843.66 (MET)
   worst slack min -36.36   (ideal clocks, before the tree)

Global routing of the placed design has no overflow, in the block and in both channels and their
mouths.

====================  =============  =============
Figure                Target         Placed
====================  =============  =============
WNS ``clk_core``      >= -62 ps      +85.3 ps
WNS ``clk_ingest``    >= -125 ps     +843.7 ps
Overflow              0              0
Utilization           56% start      56%
====================  =============  =============

Open after this run: the ``scan_en`` net needs a buffer tree rather than a chain before the
shift mode is signed off, and hold is judged only after the clock tree. Nothing was routed in
detail.
