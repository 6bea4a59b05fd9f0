Themisto-LDP verification
=========================

The top-level testbench ``tb/themisto_ldp_tb.sv`` drives Themisto-LDP only through its ports,
as the interface document describes them, and checks every band beat against the reference
model. It holds the block once, as ``dut``, with the default ``LANES``. The bench reads the
cases in ``tests/cases/`` and learns about the inside of the block only from the counters that
the z-buffer bank models in ``tb/models/`` keep in the package ``ldp_bench_pkg``.

Building and running
--------------------

The bench is built with Verilator the way sign-off builds it, from the project root:

.. code-block:: text

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module themisto_ldp_tb \
       rtl/ldp_pkg.sv <other rtl/*.sv> tb/cells/*.sv tb/ldp_bench_pkg.sv tb/models/*.sv \
       tb/themisto_ldp_tb.sv

You then run the program once per run of the table below, from the project root. A run ends with
``BENCH PASS``, or with ``BENCH FAIL`` after one ``BENCH ERROR`` line per fault found. The bench
stops at the twentieth error.

======================  ============================================================================
Plusarg                 Meaning
======================  ============================================================================
``+test=NAME``          the run, from the table below (default ``workload``)
``+seed=N``             seeds the bench's own random generators and picks the ingest clock phase
``+period_ns=P``        ``clk_core`` period, 1.25 ns by default. ``clk_ingest`` is always 2.5 ns
``+ingest_phase_ns``    time of the first ``clk_ingest`` rising edge, which overrides the seed's choice
``+cases=DIR``          folder of the case files, ``tests/cases`` by default
======================  ============================================================================

The bench uses its own xorshift generators, so a run with a given seed does the same on RTL and
on a netlist, whatever seed the simulator gets. The ingest clock starts at (k + f) half core
periods, with k and f taken from the seed and f between 0.2 and 0.8, so no ingest edge meets a
core edge. Every run begins with both reset pins low for exactly 20 ns, from whatever state the
block powers up in.

Stimulus and response
---------------------

The source plays ``<name>.in.hex`` on ``clk_ingest``. It keeps each beat's idle cycles and may
add its own, and in the directed run it also withdraws an offered beat now and then, which the
interface allows. The sink compares every band beat, ``out_last`` included, with
``<name>.out.hex``, in order, and drives ``out_ready`` in one of four patterns: always high,
high three cycles in four, high with random gaps of up to 40 cycles, or low.

At the end of a case the bench waits until every beat is sent, every band beat has arrived and
``status_busy`` has been low for 32 cycles. It then compares ``status_error``,
``status_fallback``, ``status_drop`` and ``status_point_drops`` with the case's ``.meta`` file,
and the depth updates that the bank models saw during the case with its ``pairs`` entry.

Some reset runs need no model. After a core reset, or after an ingest reset with no COLUMN beat
since the last core reset, every POINT beat is dropped and counted, and a FLUSH beat returns
eight empty bands (header with the band number, then 128 beats of ones). The bench counts the
POINT beats that the block accepted after ``in_ready`` rose and predicts ``status_point_drops``
from them. After an ingest reset alone, beats that were still in the FIFO may be lost, so the
count may lie anywhere between the beats decoded for certain and all the beats accepted.

Checks made in every run
------------------------

===============================================  ===================================================
Check                                            Rule
===============================================  ===================================================
band beat hold                                   ``out_data`` and ``out_last`` hold, and ``out_valid``
                                                 stays high, from a beat offered until its transfer
band shape                                       ``out_last`` on exactly the 129th beat, header bits
                                                 [127:48] zero
band time                                        129 beats with ``out_ready`` high take 257 to 273
                                                 cycles from header to ``out_last``, inclusive
ingest reset                                     ``in_ready`` low at every ingest edge from the fall
                                                 of ``rst_ingest_n`` to the third edge after its rise
core reset, ingest side                          ``in_ready`` low at every ingest edge from the fall
                                                 of ``rst_core_n`` until 128 core cycles after it
                                                 rises, and no beat taken in that time, then high
                                                 within 200 core cycles and four ingest cycles
``in_ready`` timing                              changes only at a ``clk_ingest`` rising edge, or falls
                                                 while a reset pin is low
core reset, core side                            from the second core edge after ``rst_core_n`` falls,
                                                 ``out_valid`` and every status output low, and
                                                 ``out_valid`` low until ``in_ready`` rises again
``status_busy``                                  high 64 cycles after ``rst_core_n`` rises (bank
                                                 clear), and whenever a band beat is offered
progress                                         with beats to send or band beats due, some beat is
                                                 taken or sent, or some depth update written, at least
                                                 every 6,000 core cycles
watchdog                                         each run ends within 1,000,000 core cycles
===============================================  ===================================================

The 273-cycle bound on a band allows 16 cycles for the start of the flush pipeline over the
257 cycles of one beat every two cycles. The check counts a band as held whenever ``out_ready``
was high at each of its own beats, so it would fail a band that follows a stalled band and
starts with beats already in the output buffer, which may take fewer than 257 cycles
(interface, section Band output). No run of the table fails it, and whether any run makes that
case was not measured; the check is left as it is.

Runs
----

The runs and the review rows of ``doc/design_review.rst`` that they cover:

===================  =====================================================================  ============
Run                  What it does                                                           Rows
===================  =====================================================================  ============
``workload``         plays the workload with ``out_ready`` high and measures the            R5, R7, R10,
                     throughput over a fixed window, then compares all 17 bands. Prints     S1, S6
                     ``pairs_per_kcycle``, ``depth_loop_cycles`` and the window's edges
``workload_gap``     the same, with the input held inside the window until no depth update  R5
                     has been written for 256 cycles. Fails unless the throughput it
                     prints (as ``STALL pairs_per_kcycle``) is below 46.875
``wrap``             plays the workload with every time stamp moved across 2^32, whose      R2
                     expected bands must equal the workload's
``resets_crossing``  a burst of four POINT beats, then a minimum-length reset of the core,  S4, R8
                     the ingest domain or both, starting 0 to 19 core cycles after the
                     first beat was taken, then six more POINT beats offered through the
                     reset, and a FLUSH after the last of each kind. Then a core reset
                     with ``test_mode`` high, followed by a FLUSH
``resets_phase``     a stream of POINT beats with a reset pin falling 0.15 to 2.15 ns       R8, S4, S5,
                     after an ingest edge, for each pin and both, then a reset of each      T2
                     kind while a FLUSH streams its bands, a reset of each kind while 60
                     beats wait in the FIFO behind a band held by ``out_ready`` low, an
                     ingest reset while a COLUMN beat waits for room in the point queue,
                     and a core reset, then both resets, while a finished FRAME job waits
                     for its entry behind a held band, each followed by ``short``
``resets_traffic``   resets in the middle of the ``traffic`` case: core alone and both (at  S4, S5
                     random and at minimum length) followed by the ``short`` case offered
                     through the reset, and the ingest domain alone while filler beats
                     cross behind a packet boundary, followed by the rest of the case
``resets_packet``    a core reset and an ingest reset after each beat of an IMU packet and  R3
                     of a CALIB packet of ``short``, the rest of the packet sent after it,
                     then ``short`` checked whole
``flush``            ``flush_mid_sector`` with bursts of backpressure, ``flush_sweep_end``  R1, R9, S3
                     with random backpressure, and ``band_time`` with ``out_ready`` high,
                     which times every band
``directed``         ``same_word``, ``both_banks``, ``no_imu``, ``imu_late``,               R4, R10, S2,
                     ``yaw_flip``, ``calib_busy``, ``exact_drop``, ``malformed``,           S3
                     ``close_pending``, ``unit_cells``, ``bank_fill`` and
                     ``reset_geometry``, each after a core reset, with random
                     backpressure and source pauses
``status_drop``      ``full_fov`` with ``status_drop`` watched, then ``not_ready``, then    F1
                     dropped points of the decoder and of the transform, each after a
                     core reset (see below)
===================  =====================================================================  ============

``tb/lanes_run.sh`` builds the same bench with ``+define+LDP_BENCH_LANES=N`` for three and four
lanes (``LANES_LIST``), since sign-off builds it only at the default, and runs the four reset runs
above and two more at each lane count:

========================  ================================================================  ========
Run                       What it does                                                      Rows
========================  ================================================================  ========
``resets_core_sweep``     ``rst_core_n`` falls alone at 48 phases, 52 ps apart, against     R8, S4
                          ``clk_ingest`` while POINT beats are offered. Fails if any beat
                          is taken at an ingest edge after the fall
``lane_rate``             camera 0's sector holds every column and the others' only         R5
                          column 0xFFFF, so each point makes one pair. 16 (or 64 with
                          ``+column_points=64``) POINT beats a column with the FIFO kept
                          full. Counts depth writes over 150,000 core cycles and fails
                          below LANES x 150,000 / 64 less one pair, then checks the eight
                          bands of the closing FLUSH
========================  ================================================================  ========

On commit a91a743 all 14 runs pass (about 4.5 minutes with the two builds). ``lane_rate`` gives
46.873 pairs per 1,000 cycles at three lanes and 62.500 at four, with 16 and with 64 points a
column, and ``resets_core_sweep`` takes no beat after the fall at any phase. On the RTL before the
two repairs of release 1.3 (commit 4ad29aa) ``resets_core_sweep`` took 96 beats after the fall
over the 48 phases, and ``lane_rate`` at four lanes gave 58.393 and 61.420.

The unit benches ``tb/unit/ingest_run.sh`` (14 runs, among them ``core_phase``, the same sweep at
the FIFO alone) and ``tb/unit/transform_run.sh`` (the ``single`` case gives one pair a point at
three and four lanes) run in CI too.

The throughput window
---------------------

The window is placed from the first depth update that the bank models count after reset. It
starts 1,024 cycles later, once the lanes are full, and lasts 12,288 cycles (192 issue intervals),
which spans more than eight column changes of the workload. Lane writes come in a pattern with a
64-cycle period, so during the 256 cycles before the window the bench marks the phases (modulo 64)
at which writes occur and puts both edges of the window in the middle of the longest phase range
without a write. The count then does not move when a write slips by a cycle. The run fails when
the input has run out before the window ends, or when fewer than eight COLUMN beats were taken
during the window.

``pairs_per_kcycle`` is the number of depth updates in the window per 1,000 cycles. At three pairs
every 64 cycles it is 46.875. ``depth_loop_cycles`` is the largest span from a read to the update
write at one bank address over the whole run, which the specification fixes at four.

``FIGURE window_start_ns`` and ``FIGURE window_end_ns`` give the window in simulation time, for a
power window that should match the measured one.

The reset runs in detail
------------------------

In ``resets_traffic`` the ingest reset alone must leave the running case intact. To make that
exact, the bench stops the case at a packet boundary (not before a POINT beat) and sends beats of
unknown type behind it. Once 72 of them have been taken, every beat of the case has left the
64-beat FIFO, so the reset can only lose filler. The rest of the case then follows and must give
the case's bands, with ``status_error`` set by the filler.

In ``resets_packet`` the core variant cuts the first IMU packet and the first CALIB packet of
``short`` after one to all of their beats, sends the remaining beats of the packet (which have no
START and must be dropped), and then plays ``short`` from its start. The ingest variant plays
``short`` up to its third IMU packet or its second CALIB packet, waits until the block is idle,
sends part of the packet, resets the ingest domain, sends the rest of the packet, then the
whole packet again and the rest of the case. Either way the bands must be those of ``short``,
which only holds if the pose history and the calibration saw no broken packet.

In ``resets_phase`` the FIFO run holds ``out_ready`` low during a FLUSH, so a second FLUSH waits
in the transform, the COLUMN beats behind it fill the job and point queues, and the 40 POINT beats
behind them stay in the FIFO. A reset must then lose those POINT beats. Had they survived, the
decoder would drop and count them, since no COLUMN follows the reset.

The last part of ``resets_phase`` stalls the transform in the same way, then sends a COLUMN beat
that has no pose (no sample is held), 12 to 16 POINT beats and a second COLUMN beat. When the
point queue is full, the second COLUMN beat still waits in the FIFO and the ingest reset loses it.
Otherwise the decoder has completed that packet, and the reset keeps it. Two IMU samples, a third
COLUMN beat that they bracket, 20 POINT beats and a FLUSH follow. The third column must get its
own pose, so its 20 points make pairs for cameras 0 and 1, which are dropped because no FRAME
has made those cameras ready, and both band headers must count 20 dropped pairs. A pose left
over from the lost COLUMN would instead drop the points themselves, and would keep
``status_busy`` high.

The FRAME part of ``resets_phase`` holds ``out_ready`` low during a FLUSH, so a second FLUSH waits in
the transform, and sends a FRAME beat for camera 0 behind it. Camera 0 has no CALIB packet, so the
interpolator finishes the FRAME job at once, while its entry waits behind the second FLUSH and the
transform does not yet apply it. The interpolator starts no FRAME job until the earlier one has
been applied (specification, section Pose interpolator), so a core reset in this state must also
clear that wait. After the reset, ``short`` is played whole with random backpressure and
its bands and status are checked. Had the wait survived the reset, the first FRAME job of
``short`` would never start, and the run stops on the progress check.

``resets_crossing`` ends with a core reset while ``test_mode`` is high, which bypasses the reset
synchronizers. The block must then leave reset with the pin, clear its banks and answer a FLUSH
with eight empty bands. The bench sets ``test_mode`` low again inside the next core reset.

Two directed cases depend on the case played before them. ``bank_fill`` leaves eight depth
updates of camera 3 in an open band and ends on a POINT beat. The core reset before
``reset_geometry`` must clear those cells, so the FLUSH of ``reset_geometry`` shows the band of
camera 3 empty. The same reset must also give cameras 6 and 7, which get no CALIB packet, the
sector 0 to 65535, whatever entry was left at the head of the point queue. You must keep the two
cases in this order.

Results
-------

These are the runs as sign-off makes them (``signoff run signoff/themisto_ldp.toml --only
design,bench``), on the complete RTL with ``LANES = 3``. Processor time is Verilator's own
figure for each run.

=============================  =======  ===========  =======  ==============================================
Run                            Result   Core cycles  Time     Figures and measurements
=============================  =======  ===========  =======  ==============================================
``workload``, seed 1           pass     28,134       0.29 s   ``pairs_per_kcycle`` 46.875 (576 updates in
                                                              12,288 cycles, 9 COLUMN beats taken),
                                                              ``depth_loop_cycles`` 4, 17 bands of 257 cycles
``workload_gap``, seed 2       pass     28,561       0.37 s   input held for 3,958 cycles, 45.247
``wrap``, seed 3               pass     28,139       0.29 s   bands equal to the workload's
``resets_crossing``, seed 4    pass     21,665       0.20 s
``resets_phase``, seed 5       pass     66,719       0.41 s   12 to 14 queued points counted
``resets_traffic``, seed 6     pass     14,604       0.13 s
``resets_packet``, seed 7      pass     31,815       0.22 s
``flush``, seed 8              pass     11,093       0.15 s   ``band_time``: 257 cycles
``directed``, seed 9           pass     27,953       0.19 s
``directed``, seed 10          pass     28,429       0.32 s
``status_drop``, seed 11       pass     32,514       n/a
=============================  =======  ===========  =======  ==============================================

The ten runs take 2.5 s of processor time together. Every run also passed with seeds 11 to 18, and
from random and all-ones starts of the simulator's registers (``+verilator+rand+reset``), before
the ``test_mode`` reset and the ``unit_cells``, ``bank_fill`` and ``reset_geometry`` cases were
added. The ``directed`` and ``resets_crossing`` runs were repeated with seeds 11 to 18 from both
starts after that change, and pass.

Sign-off's gate-level check runs the same runs on the synthesized and on the final netlist,
from three random starts and from all ones. On the first routed database all of them passed, and
the workload run printed ``pairs_per_kcycle`` 46.875 and ``depth_loop_cycles`` 4 on the final
netlist (first sign-off run). Sign-off's coverage check measured 99.6% of lines and 98.9% of
branches over the ten runs, with no exclusion. Every standing check was
seen to fail on a behavioural stand-in of the block with one fault built in at a time (``in_ready``
not gated by the ingest reset, late or between edges, a short bank clear, ``out_valid`` or the
status not cleared by core reset, a changed, withdrawn or misplaced band beat, ``status_busy`` low
during a band, and a FIFO kept across an ingest reset). The header count of the queued-COLUMN run
has not been seen to fail on a faulty design, only the ``status_busy`` check that goes with it.

Mutant check
------------

The mutant check of sign-off (``signoff run signoff/themisto_ldp.toml --only
lock,design,bench,mutants``) catches 26 of the 30 mutants drawn over all modules and 19 of the 20
drawn in control logic, against bars of 85 % and 70 %. The cases and checks below were added for
survivors of that draw, and each was run on its mutant and seen to fail.

==================================================  ==========================================
Mutant                                              Caught by
==================================================  ==========================================
bit 9 of the first sector column of camera 7        ``reset_geometry``, column 250 below the
                                                    sector 700 to 799
sector geometry loaded from the point queue         ``reset_geometry``, column 0 in the reset
during reset (camera 6)                             sector of camera 6
bank clear address skipping even and odd            ``reset_geometry``, FLUSH band of camera 3
addresses (camera 3)                                after ``bank_fill``
floor of [1, 2) taken as zero (lane 2)              ``unit_cells``, one-pixel cells in column 1
                                                    and row 1
bit 2 of the near-path leading-zero count           ``unit_cells``, camera 1, whose first
(lane 0)                                            addition cancels 20 to 22 bits
core reset held while ``test_mode`` is high         ``resets_crossing``, ``test_mode`` reset
==================================================  ==========================================

A mutant outside the draw was answered in the same way: the reset of the interpolator's flag
``outstanding`` (a FRAME job finished and not yet applied) taken out, in ``ldp_pose_interp.sv``.
Every run of the bench, and every other step of CI, passed on it. The FRAME part of
``resets_phase`` was added for it, and on the mutated RTL that run stops at core cycle 69,242 with
no progress for 6,000 cycles, the band of ``short`` still expected (run record "A FRAME job left
waiting across a core reset"). With that part, sign-off's coverage check measured 99.70% of lines
(1,340 of 1,344) and 99.01% of branches (603 of 609), and its mutant check still catches 26 of 30
and 19 of 20, with the five survivors below.

No test at the ports can catch the five survivors that remain.

=================================================  ============================================
Survivor                                           Reason
=================================================  ============================================
round-robin pointer of the depth unit of camera 7  The pointer only matters when two lanes are
reset to 1 instead of 0                            eligible in the same cycle. Lanes retire
                                                   pairs 21 cycles apart and a request waits at
                                                   most a few cycles for a bank write, so the
                                                   first grant after reset is always made to a
                                                   lone request, after which the pointer no
                                                   longer depends on its reset value.
``s3_far_overflow[3]`` stuck at 1 in the adder of  Option 3 needs a carry out of the far-path
the pose interpolator                              sum and a second carry from rounding. The
                                                   largest sum of two significands of one
                                                   exponent is 2^(e+2) - 2^(e-22), which lies
                                                   below the rounding threshold
                                                   2^(e+2) - 2^(e-23), so the option is never
                                                   selected.
lane 2 of the crossbar reading ``held`` at         A lane retires at most one request every 64
camera index with bit 1 set                        cycles and a request register empties within
                                                   a few cycles, so no register of lane 2 is
                                                   held when its next request arrives, whatever
                                                   index is read.
``input_valid`` stuck at 1 in the context write    ``input_pair`` only changes when a pair
of lane 1                                          arrives. The extra writes store the same pair
                                                   again, or a stale pair into a context whose
                                                   pair retired 49 or more cycles before (143
                                                   cycles of latency against 192 of rotation).
PROBE_ADDRESS match inverted for ``result_same``   The bit is no longer written in PROBE_ADDRESS
in the pose history                                but takes the bracket-end value (``low`` equal
                                                   to 0 or to ``count``) in every state where
                                                   ``low == high``. That holds from FETCH_A to
                                                   the result, so a sample search still returns
                                                   the right bit. Only the calibration search
                                                   differs, and the interpolator latches
                                                   ``same`` only from the sample search.
=================================================  ============================================

The status_drop run
-------------------

Release 1.2 changed the rule of ``status_drop`` (see the specification, sections Status and
Change record). It was first carried as patches on the frozen sources, and release 1.3 has them in
the sources: the model no longer sets ``status_drop`` on a frustum miss, the generator writes the
cases ``full_fov`` and ``not_ready``, and the bench and ``design.json`` have the ``status_drop``
run (seed 11). Of the earlier cases only ``exact_drop`` changed, and only in its ``status_drop``
entry, which is 0. The bench with the patches applied is the one that sign-off locks. On the
sources of release 1.3, ``signoff run --only lock,design,bench`` passed all 15 bench items, with
46.875 pairs per 1,000 core cycles and a depth-test loop of 4 cycles.

The ``status_drop`` run has four parts, each after a core reset:

#. ``full_fov`` with random backpressure. It is the workload with the beams spread over the
   lidar's whole field (-25 to +15 degrees) and returns from 0.3 m, so 458 of its 1,152 pairs
   fail the exact test, with no fault of any kind. The bench fails at the first core edge at
   which ``status_drop`` is high, and the drop fields of the band headers must add up to the
   model's dropped pairs, which must not be zero.
#. ``not_ready`` up to its second COLUMN beat, with the bit watched in the same way until the
   block is idle. This part writes three cells of camera 0 and sends three misses (above and
   below the image, and inside the near plane). The rest of the case sends four points to
   camera 1, which has a CALIB packet but no FRAME beat. Its pairs must set ``status_drop`` with
   ``status_point_drops`` at 0, and the headers must count 7 dropped pairs.
#. Three POINT beats before any COLUMN beat, which the decoder drops. ``status_drop`` must be set
   and ``status_point_drops`` must be 3.
#. One IMU sample, a COLUMN beat and four POINT beats, which the transform drops because the
   column's job fails, then a FLUSH beat with eight empty bands and no dropped pair.
   ``status_drop`` must be set and ``status_point_drops`` must be 4.

On the patched sources of release 1.2 the run passed in 32,514 core cycles and 0.30 s, and the
other ten runs took the same core cycles as in the results above. Coverage over the eleven runs is 99.55% of lines (1,338
of 1,344) and 98.85% of branches (602 of 609), with no exclusion. The mutant check catches 26 of
30 mutants and 19 of 20 in control logic, and its five survivors are the five listed above. These
figures come from the sign-off run of the run record "status_drop set by ordinary traffic".

On release 1.1's RTL, with the same bench and cases, the run fails at core cycle 1,186, 1,032
cycles into ``full_fov`` and before its first depth update. The ``not_ready`` part fails after
the three cells of camera 0, and the ``directed`` runs fail on ``exact_drop``. The workload run
passes there, because every workload pair passes the exact test. The header count check was seen
to fail on a copy of the cases whose ``full_fov`` meta file gave 457 dropped pairs in place of 458.

Own scripts
-----------

These scripts cover what sign-off does not measure. Each exits non-zero on a miss, a missing
input or a tool failure, and each was seen to fail on a bad input.

==================================  =============================================  ===================================
Script                              What it checks                                 Seen to fail on
==================================  =============================================  ===================================
``scripts/fourstate_reset.sh``      no control output unknown after either reset,  the RTL of commit 9ec28a8, whose
                                    with COLUMN and POINT beats before any IMU     ``out_last`` stayed unknown from
                                    packet, in Icarus with four-state values       reset onward
``scripts/scan_shift.sh``           each of the eight chains of the routed         a netlist copy with the scan inputs
                                    netlist shifts a pseudo-random sequence in     of two flops of chain 3 swapped
                                    Verilator after exactly its listed length,
                                    with the polarity traced from the netlist,
                                    from two random starts
``scripts/layout_targets.tcl``      SLVT at most 35% of logic cells, routed        the placed database before the
                                    utilization at most 70%, mean clock insertion  clock tree: 5,346 ps mean arrival
                                    at the slow corner at most 500 ps on           on ``clk_core``
                                    ``clk_core`` and 250 ps on ``clk_ingest``
``scripts/ci_floorplan_check.tcl``  outline, frozen die and core, starting         see the CI shift-reset record
                                    utilization, keep-outs, pin sides, macro
                                    orientation, scan chains, routing layers
``scripts/model_compare.sh``        the late and early timing models against       the fast models in the slow
                                    flat timing of the same database at every      models' place (4,366 of 4,368
                                    signal port, both corners, two input slews     arcs off), release 1.0's model
                                    and three loads, within 5 ps                   (up to 445 ps off), and models
                                                                                   measured with stale port loads
``tb/lockstep/lockstep_run.sh``     the RTL and a netlist under the bench side by  a netlist copy whose ``in_ready``
                                    side, every output but ``scan_out`` equal at   AND3 is an OR3 (``DAMAGE=1``):
                                    every falling clock edge after both resets     every run failed
==================================  =============================================  ===================================

The lockstep bench (``make lockstep``) stands in for sign-off's ``rtl`` check, which cannot judge
this design (run record "Sign-off's rtl check on release 1.3"). It runs every plusarg line of the
sign-off bench and ``resets_core_sweep`` on a wrapper that holds both copies, the netlist driving
the ports, so the bench's own checks judge the netlist. ``out_data`` and ``out_last`` are compared
while ``out_valid`` is high, and comparing starts once each reset pin has been low at an edge of
both clocks and both are high again. It sees only what reaches an output under the bench's
stimulus, in two-state zero-delay simulation, and the memories, the clock gate and the
asynchronous flop share one model in both copies. On release 1.3's routed and synthesized
netlists all 12 runs passed, with 16,616 to 93,910 edges compared in a run.

The insertion budget of 500 ps is 40% of a core period, which keeps the block's tree inside what
the SoC's clock tree can balance against the fabric's registers at the port budgets.

The scan shift run drives both clock ports from one 10 ns tester clock, with ``test_mode`` and
``scan_en`` at 1 and both resets high, and builds its cell models from the typical Liberty with
Yosys at run time. It is zero-delay and two-state: shift timing is left to sign-off's ``shift``
mode, an unknown shows only as a bit that differs between the two starts, capture is not run,
and one tester clock drives both domains, so a chain that crossed them would not show there (the
CI floorplan check holds each chain to one clock). On the first routed database all eight chains
passed: chain 0 with 15 flops and chains 1 to 7 with 2,402 or 2,403. On the signed-off database (third run) they pass again
with the same lengths.

Sign-off's DRC check runs the deck on 94 of the die's 468 windows, drawn by its seed, so the other
windows are not checked.

CI runs ``.ci/run``: the sign-off bench, coverage and mutants in the background beside the flow
through placement, then ``signoff run --early`` on the placed database and the floorplan check. A
clean clone of dd4e224 took 1,838 s, of which the flow took 1,747 s and global placement 1,035 s
of that, against an aim of 20 minutes. Global placement's two timing-driven passes are estimated, from the
log's timestamps and a smaller trial, to take most of it. Dropping them, or keeping one, would make CI's placement differ from the flow's, so they stay.
