Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases
through it. Each fault below was shown with a failing case, the plan was fixed, and the last
column names the test or run that covers the fix. Runs of the testbench are named by their
``+test`` plusarg, and flow runs by their record under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A FLUSH beat closes a camera while the sweep is inside its sector. The next pair of that
       camera waits for the flush, the flush waits for every pair of the camera, and the
       dispatcher stalls for ever.
     - serious
     - A band bit per camera, toggled in stream order at each closure and stamped on every pair.
       The flush waits only for the camera's pairs already dispatched, and later pairs wait
       behind it.
     - Murphi model of the depth pipeline (``make model``), ``+test=flush`` with a FLUSH beat
       mid-sector and at the end of a sweep, under a progress watchdog
   * - R2
     - Time differences formed in binary32 break at the wrap of the tick counter, and the
       reference model repeats the error.
     - serious
     - Every time difference is a signed 32-bit modular difference converted once. No absolute
       time is converted.
     - ``+test=wrap`` (identical bands with every time offset across 2^32), the model's
       double-precision accuracy check
   * - R3
     - A reset of one domain in mid-packet leaves the decoder taking the next beats as the rest
       of an IMU or CALIB packet.
     - serious
     - START and TYPE on every beat, INDEX to detect a broken packet, packet state cleared by
       either reset with the partial packet flagged, beats discarded up to a START.
     - ``+test=resets_packet`` (each reset after every beat of an IMU and a CALIB packet, then a
       fresh case compared with the model)
   * - R4
     - After core reset a COLUMN beat before any IMU packet reads an unwritten pose and X reaches
       grants and write enables.
     - serious
     - A held-sample count cleared by core reset. With fewer than two samples points are dropped
       and counted. A camera is used only after a FRAME beat that followed its CALIB.
     - four-state reset run (``scripts/fourstate_reset.sh``), ``+test=directed``
   * - R5
     - The throughput figure, counted only while every lane is busy, could not fail and could not
       be measured on a netlist.
     - serious
     - A fixed window after fill and before drain, a multiple of 64 cycles, counting depth writes
       at the bench's bank models, on a workload whose pairs all pass the exact test.
     - ``+test=workload`` on RTL and on the routed netlist, ``+test=workload_gap`` which must
       report less than 46.875
   * - R6
     - The z-buffer array did not fit in the east third of the outline with its channels.
     - serious
     - The array is about 100 x 90 um at the east edge with two channels of about 16 um, region
       bounds derived from the macro sizes in the floorplan script.
     - floorplan region report, region densities at global placement, channel mouth overflow
   * - R7
     - Two pairs in flight do not cover a lane's latency at SS, so the issue interval would grow
       past 64.
     - serious
     - Three operand contexts per lane and a schedule table derived from the unit latencies at
       SS.
     - the lane schedule generator's report, ``FIGURE pairs_per_kcycle``
   * - R8
     - ``in_ready`` stayed high for up to three ingest cycles after a reset pin fell.
     - moderate
     - ``in_ready`` is gated directly by the ingest reset synchronizer and by a second synchronizer
       of ``rst_core_n`` on ``clk_ingest``, both of which assert with their pins. The pins' paths
       to ``in_ready`` are timed in the flow and by ``scripts/reset_in_ready.tcl``, since
       sign-off's one-period bound leaves 150 ps after the port's output delay.
     - ``+test=resets_phase`` (each pin falling at several ingest clock phases with ``in_valid``
       high), ``+test=resets_crossing``, ``+test=resets_core_sweep`` (48 phases of
       ``rst_core_n``), ingest unit bench ``core_phase``
   * - R9
     - The band flush was planned at one beat per cycle, but every address needs a read and a
       write on one port.
     - moderate
     - One beat per two cycles, so a band takes 257 cycles from header to ``out_last``, and a
       FLUSH beat's eight bands 2,077.
     - ``+test=flush`` (header to ``out_last`` counted with ``out_ready`` high)
   * - R10
     - In a time-ordered stream every column took the fallback pose, because its newer IMU sample
       came after its points.
     - moderate
     - The source must send an IMU sample newer than a column before its COLUMN beat.
     - ``+test=workload`` keeps ``status_fallback`` clear, ``+test=directed`` breaks the rule and
       sets it
   * - R11
     - Hold buffers at 1,800 SRAM inputs break the size and area budgets.
     - moderate
     - SRAM clock pins are clocked about 40 ps ahead of the flops' mean, and hold and scan buffers
       are counted in the size table.
     - hold-buffer count after repair, ``placed_cells``: 3,939 hold buffers and 112,074 placed
       cells on the first routed database (first sign-off run)
   * - R12
     - Static IR drop over the z-buffer array is at or over 3%.
     - moderate
     - 16 um pads as sources on the M9 straps under them, pads over the die's edge included, a
       VDD and VSS pair over the array's centre, M8 and M9 at twice the M7 strap density.
     - ``signoff`` ir on every routed run: 3.58% on VDD and 5.11% on VSS with M8 and M9 at
       10.8 um, before the denser mesh (first sign-off run)
   * - R13
     - The scan swap after the floorplan raises the utilization by about three points.
     - minor
     - Flops are counted at scan size when the outline is computed.
     - floorplan report, CI floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Points were projected with a static calibration that is fixed to the moving vehicle.
       Driving at 20 m/s, a static object 10 m ahead is placed 20 m away once the vehicle has
       moved 10 m from the pose origin.
     - serious
     - At each FRAME beat the interpolator combines the camera's calibration with the vehicle
       pose and velocity at t_f into K, o and d, and the lanes project with them, moving the
       camera by the velocity over the row time.
     - the model's double-precision accuracy check on a moving workload, ``+test=workload``
   * - S2
     - q and -q are one rotation. Interpolating between samples at 179.9 and 180.1 degrees of yaw
       sent with opposite signs gives a yaw of 0 degrees.
     - serious
     - The dot product of the bracketing quaternions is formed and one of them is negated when it
       is negative.
     - ``+test=directed`` (180 degree yaw with a sign flip)
   * - S3
     - Two closures of one camera during one pending flush return the band bit to the value of
       the band still waiting, so a new pair is taken for an old one.
     - serious
     - A COLUMN or FLUSH beat that would close a camera whose flush has not ended waits until it
       has. The Murphi model has three bands.
     - Murphi model, ``+test=flush`` and ``+test=directed`` (second closure while a flush is
       pending)
   * - S4
     - A reset of one domain changes signals of the other, running domain between its clock
       edges: ``in_ready`` can fall inside the source's setup window on a core reset, and a core
       reset copy used synchronously clears some decoder flops and not others.
     - serious
     - Each reset reaches the other domain's registers through a synchronizer that is synchronous
       on both edges. ``in_ready``, a port, closes with the core reset pin (R8). The FIFO is
       cleared by a handshake, and the minimum reset length covers it.
     - ingest unit testbench, ``+test=resets_crossing``, ``+test=resets_traffic``
   * - S5
     - After an ingest reset that lost a COLUMN beat, the next POINT beats attach to the previous
       column's pose and sector.
     - moderate
     - After either reset, and after a dropped COLUMN, POINT beats are dropped and counted until
       the next valid COLUMN beat.
     - ``+test=resets_phase``, ``+test=resets_traffic``, decoder unit testbench, the
       ``malformed`` case of ``+test=directed``
   * - S6
     - With no point queue, the lanes run empty for about 200 cycles at every column change, and
       a window inside one long column hides it.
     - moderate
     - A 16-entry point queue between the decoder and the transform, COLUMN jobs that reach the
       interpolator ahead of the queued points, and a measuring window that spans several
       columns.
     - ``+test=workload`` (window over at least eight column changes)

Review of the revised plan
--------------------------

The fixes of the second review changed the architecture (frame calibration at FRAME beats, the
calibration words in the pose RAM, the FIFO clear handshake, the point queue), so the revised
specification and interface were reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - An ingest reset just after a COLUMN job was accepted, with the point queue full, could lose
       the queue entry and leave the interpolator one pose ahead of the transform.
     - serious
     - None needed: the decoder issues every output of a completed packet, and only a core reset
       clears them. A packet is committed once its last beat is decoded.
     - ``+test=resets_traffic`` (ingest reset while a COLUMN waits for the point queue)
   * - T2
     - A unit whose clock gate enable ignores reset, or a pulse addressed to it, misses the bank
       clear, a closure or a ``frame_apply``.
     - serious
     - Every gate enable includes the unit's reset and its incoming valids and pulses. The
       handshake flags that must see a pulse (``frame_apply``, in-flight counts, flush pending)
       are on free clocks.
     - four-state reset run, every bench run from random and all-ones starts, and
       ``+test=resets_phase`` (core reset while a finished FRAME job waits for its
       ``frame_apply``)
   * - T3
     - The plan had no floorplan, pin plan or IR budget to check area and pins against.
     - serious
     - The floorplan document derives the outline from the first synthesis and places the macros
       and pins from the data flow.
     - CI floorplan check, ``signoff run --early`` on the placed database
   * - T4
     - A map-frame translation (5,000 km) leaves binary32 a step of 0.5 m.
     - moderate
     - The interface requires a local pose frame within 1 km.
     - the model's accuracy check
   * - T5
     - The interface mixed the sensor and vehicle frames for the IMU pose and for P.
     - moderate
     - P maps the sensor frame, and the source folds the extrinsics into it.
     - interface text
   * - T6
     - ``in_ready`` falls asynchronously on ``rst_ingest_n``, so a pin that falls just before an
       ingest edge leaves that transfer undefined for the source.
     - moderate
     - Kept, because R8 needs the asynchronous fall. The interface asks the SoC to assert the pin
       just after an ingest edge.
     - ``+test=resets_phase``
   * - T7
     - The FIFO clear and a write on the same ingest edge could leave the write pointer at 1.
     - moderate
     - None needed: the write side holds its pointer at zero whenever it sees the clear.
     - ingest unit testbench (core reset swept across an ingest period with ``in_valid`` high)
   * - T8
     - Columns of fewer than 12 pairs cannot keep three lanes busy, because a COLUMN job takes up
       to 256 cycles.
     - moderate
     - The interface states the condition. The workload has 64 pairs per column.
     - ``+test=workload``
   * - T9
     - The plan said the reset synchronizers were the only unscanned flops, but the bit
       synchronizers are unscanned too.
     - minor
     - The specification lists every unscanned synchronizer.
     - scan chain check
   * - T10
     - The end of the bank clear crosses into the ingest domain and was not in the crossing list.
     - minor
     - Listed, through its own two-stage synchronizer.
     - ``signoff`` crossings
   * - T11
     - The read pointer can change every core cycle, so a bound of one core period on its Gray
       bits leaves no margin for skew.
     - minor
     - Fixed: both modes bound the read pointer's Gray bits to 625 ps, half a core period, with
       ``set_max_delay -ignore_clock_latency``, and the other crossings stay at one core period.
     - ``signoff`` timing
   * - T12
     - ``out_ready`` had no stated input budget.
     - minor
     - 0.5 ns, stated in the interface and set in the constraints.
     - ``signoff`` sdc
   * - T13
     - The lane schedule's derivation was missing.
     - minor
     - "Lane schedule" gives the table, 143 cycles of latency and three contexts.
     - lane unit testbench
   * - T14
     - The vehicle rotation during one readout is neglected with no bound.
     - minor
     - The specification states the bound (15 pixels at 0.5 rad/s over 30 ms).
     - specification text

Finding after release 1.1
-------------------------

This fault was shown by a bench run on the frozen RTL of release 1.1. The fix is made as an ECO
on the signed-off layout, and release 1.2 carries it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``status_drop`` is set by every pair that fails the exact frustum test. Beams above and
       below a camera's image and returns inside its near plane make such pairs in ordinary
       traffic, so the bit is set within the first frame (1,032 core cycles into ``full_fov``,
       before its first depth update) and cannot show a fault.
     - moderate
     - A frustum miss is counted only in its band header. Dropped points and pairs of a camera
       that is not ready still set ``status_drop``. Ports, the point counter and the band headers
       are unchanged.
     - ``+test=status_drop`` (``full_fov`` with the bit watched at every cycle, ``not_ready``,
       points dropped by the decoder and by the transform), the ``exact_drop`` case of
       ``+test=directed``

Findings on the layout of releases 1.1 and 1.2
----------------------------------------------

These findings come from reading the signed-off layout of release 1.2 as a hand-off. Release 1.3
is a new base on the same outline that fixes each one at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - Row
     - Finding
     - Severity
     - Fix
     - Covered by
   * - L1
     - No lane lies beside its calibration RAM. Lanes 1 and 2 are spread along the south edge,
       lane 0 lies among the depth banks, and 6 of the 9 lane placement checks fail.
     - moderate
     - The lanes are held in a column between the transform and the z-buffer array during
       global placement, each in a band with its RAM at the centre (floorplan guide, section
       Regions and macros).
     - ``scripts/lane_report.py`` in ``make signoff``, run record "Lane floorplan for release
       1.3"
   * - L2
     - 7,825 hold-repair buffers, 6.8% of the placed cells. 6,493 of them sit on scan shift hops,
       because the chains were stitched by location before the clock tree, so 4,574 of 4,579
       hops cross between leaves of the tree.
     - moderate
     - The tree stage orders each chain along the tree's leaves before its hold repair (flow
       guide, section Scan). The margins stay, since the measured gap between the flow's timing
       and sign-off's leaves no room for the two largest classes.
     - ``scripts/hold_report.tcl`` in ``make signoff``, run record "Hold repair by class on
       release 1.2's base"
   * - L3
     - Two builds of the base can differ from the scan stitch on, because it deletes its tie
       cells in the order of their memory addresses.
     - minor
     - The stitch deletes them in name order.
     - two builds of release 1.3 from an empty build folder, run record of release 1.3

