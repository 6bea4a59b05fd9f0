The clock tree's dummy loads
============================

Release 1.3's SPEF leaves 1,684 drivers unannotated (``Found 1684 unannotated drivers`` in each
boundary-model log of the release build). A probe on the release build's ``7_eco.odb`` and
``7_eco.spef`` (``report_parasitic_annotation -report_unannotated`` in OpenROAD) found that each of
them drives nothing: 24 unused read-data outputs of the ingest register files, and 1,660 buffers
and inverters named ``clkload*`` whose inputs hang on clock nets. These are the dummy loads that
the tree builder adds to balance its clusters (``Dummy loads inserted`` in ``cts.log``: 414 on
``clk_core``'s register tree, 239 on the transform's gated clock and the rest over the other gated
trees). Sign-off's ``parasitics`` check passes, since it counts only nets with two pins or more.

The dummy loads take 201.1 um2, 1.3% of the standard-cell area. At the typical corner, with
OpenSTA's default activity and the routed parasitics, ``report_power -instances`` gave them
2.57 mW of internal power, beside the switching power of their input pins, which is booked on the
tree's nets. That activity is not sign-off's, so the figures compare the two trees below and are
not the block's power.

Tree without dummy loads
------------------------

``clock_tree_synthesis`` took ``-dont_use_dummy_load`` in ``flow/scripts/cts.tcl`` of a clone at
82ab8a0, which was given the release build's placed databases (the flow's inputs up to placement
are the same at 6eb9368 and 82ab8a0). The tree stage and global routing then ran with
``NUM_CORES=8``. The clone's ``scan_chains.tcl`` was the one that the release build's tree stage
had written, not the one from scan stitching; ``scan_order.tcl`` checks only the chains'
membership against it, which is the same, and takes the order from the netlist. Both databases
were counted in one OpenROAD probe each (typical corner, placement-estimated parasitics,
OpenSTA's default activity).

.. list-table::
   :header-rows: 1

   * - At global route
     - release 1.3 build
     - without dummy loads
   * - dummy loads
     - 1,660 (201.1 um2)
     - 0
   * - clock tree buffers
     - 2,347 (440.1 um2)
     - 2,347 (439.7 um2)
   * - hold buffers (``hold*``)
     - 3,150 (229.6 um2)
     - 3,189 (232.5 um2)
   * - other standard cells
     - 102,880 (14,797.8 um2)
     - 102,872 (14,796.0 um2)
   * - clock group power, probe
     - 17.3 mW
     - 13.9 mW
   * - total power, probe
     - 245 mW
     - 240 mW
   * - setup WNS, flow's view
     - +2.0 ps
     - +0.6 ps
   * - hold WNS, flow's view
     - +15.0 ps
     - +15.0 ps
   * - wire length, overflow
     - 974,043 um, 0
     - 974,252 um, 0

The tree stage ended differently. In the release build its hold repair stopped with RSZ-0064
(not every hold check repaired within the margin) and the stage ended at +5.5 ps setup and
-13.5 ps hold; without dummy loads it ended at +16.1 ps and +10.0 ps. The databases held 1,883
and 1,865 ``hold*`` buffers after the tree stage, and 3,150 and 3,189 after global routing, which
repairs hold again.

Reading
-------

Without dummy loads the block lost 1,660 cells and 201 um2, the probe's clock power fell by a
fifth, and timing at global route stayed within 1.4 ps of the release build's. The change was
not taken into the flow, because release 1.3's layout and sign-off were made with the dummy
loads: the flow in the sources builds that layout. It is the first change proposed for the next
layout.

Not run
-------

No detailed route, extraction or sign-off of the tree without dummy loads. Sign-off's power
figure with and without them is not known.
