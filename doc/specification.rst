Themisto-LDP specification
==========================

Themisto-LDP deskews lidar points into the pose frame and projects each of them into up to two
of eight cameras. For every image cell it keeps the nearest depth in a z-buffer per camera, and
streams a camera's buffer out as a band once the lidar sweep has left that camera. The block is
one flat level on ASAP7 with a core clock of 800 MHz and an ingest clock of 400 MHz. What you see
at the ports is given in the interface document. This document describes how the block works
inside, to the level that you need to verify it or to change it.

The memory release withdrew the 256 x 64 single-port shape on which each camera's z-buffer had
been planned as one bank. Each z-buffer is now two 128 x 64 banks with the same capacity, loop
latency and throughput.

Data flow
---------

.. code-block:: text

   in_* -> ingest FIFO -> decoder -+-> pose writes -> pose history (64 x 256 RAM)
          (clk_ingest | clk_core)  |                        |
                                   +-> jobs (COLUMN, FRAME) -> pose interpolator --+
                                   |                                               | column pose
                                   |                          frame calibration    v
                                   +-> point queue (16) ------------------------> transform and
                                                              (to every lane)      dispatcher
                                                                                   | pairs
                                                                                   v
                                            lane 0 .. LANES-1 (calibration RAM, binary32)
                                                                                   | depth requests
                                                                                   v
                                   crossbar -> 8 depth units (2 banks each) -> band flush -> out_*

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Unit
     - Job
     - Rate it sustains
   * - ``ldp_ingest``
     - 64 x 128-bit two-clock FIFO on two 64 x 64 register files, Gray pointers, reset handshake, ``in_ready``
     - one beat per ingest cycle
   * - ``ldp_decoder``
     - packet parsing, IMU and CALIB words, job queue, 16-entry point queue in stream order
     - one beat per core cycle
   * - ``ldp_pose_history``
     - 48-sample ring and static calibration in the 64 x 256 RAM, bracket search
     - one search per job
   * - ``ldp_pose_interp``
     - nlerp, rotation matrix, translation, and the frame calibration of each FRAME beat
     - one column job in under 256 cycles
   * - ``ldp_transform``
     - p_w = R p_s + T, sector pre-test, band closing, pair dispatch, in-flight counts
     - one point every 16 cycles, or with four lanes every 13.5 cycles plus half a cycle for
       each pair of the point. A COLUMN entry waits until the points in flight have made their
       pairs, so with its pose ready and room in the pair FIFO the points on either side of it
       start 33 cycles apart, plus one cycle for each pair of the earlier point and each band
       that the entry closes
   * - ``ldp_lane``
     - projection, two rolling-shutter passes, exact frustum test, cell address and depth
     - one pair every 64 cycles
   * - ``ldp_zbuf_xbar``
     - request registers from the lanes to the depth units
     - one request per lane and cycle
   * - ``ldp_depth_unit``
     - arbiter and read-modify-write of one camera's two banks, bank clear
     - one grant per cycle
   * - ``ldp_band_flush``
     - drains and clears a closed band onto ``out_*``
     - one beat per two cycles
   * - ``ldp_status``
     - status outputs
     - one event of each kind per cycle

Frames of reference
-------------------

An IMU sample gives the pose of the sensor frame in a fixed pose frame, so a point measured at
time t is placed in the pose frame by p_w = R(t) p_s + T(t). The cameras move with the vehicle, so
a point in the pose frame is brought into a camera by the vehicle pose at the time at which the
camera exposes the point's image row.

The camera's calibration P (3 x 4) maps a point in the vehicle frame to homogeneous pixel
coordinates. At a FRAME beat the pose interpolator takes the pose (R_f, T_f) and the velocity V_f
at the frame start t_f and combines them with P into the frame calibration of that camera:

.. code-block:: text

   K  = P[:, 0:3] * R_f^T                  (3 x 3)
   o  = P[:, 3] - K * T_f                  (3)
   d  = tau * (K * V_f)                    (3)

A point p_w then lands at p_c = K p_w + o - d v in homogeneous coordinates, where v is the image
row at which it is exposed. The row is not known before the projection, so each lane first
projects at the frame start (v = 0) and then refines twice, each time with the row that the
previous projection gave. The vehicle rotation during one frame's readout is neglected, and its
translation is taken as linear at V_f. At a yaw rate of 0.5 rad/s, a readout of 30 ms and a
focal length of 1,000 pixels, the neglected rotation moves the last rows by up to 15 pixels, about
one cell at k = 4. A rotation term would need nine more values in each calibration slot, and the
calibration RAM is full.

Time differences
----------------

Every time difference is formed as a signed 32-bit modular difference of two tick values and then
converted to binary32 once. No absolute time is ever converted. The tick counter's wrap is
therefore invisible, provided that any two live times are less than 2^31 ticks apart.

Binary32 arithmetic
-------------------

All arithmetic on coordinates uses IEEE 754 binary32 with these rules, which the reference model
follows bit for bit.

* Rounding is to nearest, ties to even, from the exact result, with guard, round and sticky bits
  as described in "IEEE single-precision floating-point addition and multiplication on FPGAs"
  (section on rounding) and "Low-area, low-latency IEEE 754 binary adder and multiplier cores"
  (section on the rounding unit).
* An input with a zero exponent field is read as a zero of its sign (subnormals flushed to zero).
  A result whose rounded magnitude, with an unbounded exponent, lies below 2^-126 is returned as a
  zero with the sign of the exact result.
* A rounded magnitude of 2^128 or more gives an infinity.
* An exponent field of 255 is an infinity (fraction 0) or a NaN. Any NaN input, 0 x infinity and
  the sum of opposite infinities give the NaN 0x7FC00000. Otherwise an infinite input gives an
  infinity with the usual sign.
* An exact zero sum is +0, except (-0) + (-0) = -0.
* ``neg(x)`` flips the sign bit and is exact.

The adder has separate near and far paths as both reference documents describe (sections on the
dual-path adder). The far path serves an effective addition, or a subtraction whose exponents
differ by more than one: alignment shift, add, at most one normalizing shift. The near path
serves a subtraction whose exponents differ by at most one: no alignment beyond one bit, subtract,
leading-zero count and a full normalizing shift. The multiplier forms the 48-bit product of the
two significands, normalizes by at most one bit, and rounds.

These conversions complete the set.

==================  ==============================================================================
Operation           Result
==================  ==============================================================================
``cvt(i)``          a signed 32-bit integer rounded to binary32, to nearest even
``seed(z)``         reciprocal seed, see below
``floor_int(x)``    floor of x as a signed 32-bit integer. NaN and x < -2^31 give -2^31, and
                    x >= 2^31 gives 2^31 - 1
``depth(z)``        floor(z * 256) limited to 0 .. 0xFFFE. z * 256 is exact (exponent + 8)
``gt(a, b)``        a > b as real numbers. Zeros are equal and a NaN gives false
==================  ==============================================================================

The reciprocal seed uses the top seven fraction bits F[22:16] of z as the index i of a 128-entry
table T[i] = min(255, floor(131072 / (257 + 2i) - 256 + 1/2)). With E the exponent field of z,
seed(z) has the sign of z, the exponent field 253 - E and the fraction T[i] * 2^15. For E = 0 it
is an infinity, for an infinite z a zero, for E >= 253 a zero, and for a NaN the NaN.

The reciprocal is two Newton-Raphson steps from the seed:

.. code-block:: text

   recip(z):  s0 = seed(z)
              e1 = mul(z, s0);   f1 = add(2.0, neg(e1));   s1 = mul(s0, f1)
              e2 = mul(z, s1);   f2 = add(2.0, neg(e2));   r  = mul(s1, f2)

Pose history
------------

The 64 x 256 pose RAM holds a ring of 48 IMU samples in words 0 to 47 and the static calibration
of the eight cameras in words 48 to 63. A sample word holds, from bit 0 upward, the time, qw, qx,
qy, qz, tx, ty and tz in 32-bit fields. Camera c has words 48 + 2c (P00, P01, P02, P03, P10, P11,
P12, P13 from bit 0) and 49 + 2c (P20, P21, P22, P23, tau, near, 0, 0).

Samples are written in arrival order at the ring's head. A count of held samples, at most 48, is
cleared by core reset. The decoder writes a sample or a calibration word only while the pose
interpolator is idle and has no job waiting, so every job sees exactly the samples and
calibration that were sent before it.

The bracket of a time t is the pair of consecutive held samples a and b with t - t_a >= 0 and
t_b - t > 0, both as signed 32-bit differences. It is found by a binary search over the ring,
which is in time order. If no held sample is newer than t, both a and b are the newest sample. If
every held sample is newer, both are the oldest. Either case sets ``status_fallback``. With fewer
than two held samples a job fails.

Pose interpolator
-----------------

Each job interpolates the pose at its time t in this order. Products and sums are listed as they
are issued, and ((m0 + m1) + m2) + m3 is the order of every dot product.

.. code-block:: text

   1  if a = b:  w = +0, and r_ab is not formed
      else:      d_a = cvt(t - t_a);  d_ab = cvt(t_b - t_a);  r_ab = recip(d_ab);  w = mul(d_a, r_ab)
   2  dot = ((qa_w qb_w + qa_x qb_x) + qa_y qb_y) + qa_z qb_z
      if dot is negative and not zero: qb = neg(qb), every component
   3  for each of qw, qx, qy, qz and tx, ty, tz:  q = add(qa, mul(w, add(qb, neg(qa))))
   4  n2 = ((qw qw + qx qx) + qy qy) + qz qz;  s = mul(recip(n2), 2.0)
   5  xx = qx qx, yy = qy qy, zz = qz qz, xy = qx qy, xz = qx qz, yz = qy qz,
      wx = qw qx, wy = qw qy, wz = qw qz
   6  R00 = add(1.0, neg(mul(s, add(yy, zz))))   R01 = mul(s, add(xy, neg(wz)))   R02 = mul(s, add(xz, wy))
      R10 = mul(s, add(xy, wz))                  R11 = add(1.0, neg(mul(s, add(xx, zz))))
      R12 = mul(s, add(yz, neg(wx)))             R20 = mul(s, add(xz, neg(wy)))
      R21 = mul(s, add(yz, wx))                  R22 = add(1.0, neg(mul(s, add(xx, yy))))

A COLUMN job stores R and T in one of two column pose buffers for the transform. The sign test in
step 2 keeps the interpolation on the short arc, since q and -q are the same rotation.

A FRAME job for camera c then reads the camera's calibration words and forms, for i and j in 0 to
2:

.. code-block:: text

   7  if a = b:  V = 0
      else:      V_i = mul(add(Tb_i, neg(Ta_i)), r_ab)
   8  K_ij = (P_i0 R_j0 + P_i1 R_j1) + P_i2 R_j2
   9  o_i  = add(P_i3, neg((K_i0 T0 + K_i1 T1) + K_i2 T2))
   10 d_i  = mul(tau, (K_i0 V0 + K_i1 V1) + K_i2 V2)

It writes them as eight 64-bit words into the camera's free slot of every lane's calibration RAM,
at address 16c + 8s + n for slot s and word n, with the lower value in bits [31:0]:

====  =========  =========
n     [31:0]     [63:32]
====  =========  =========
0     K00        K01
1     K02        K10
2     K11        K12
3     K20        K21
4     K22        o0
5     o1         o2
6     d0         d1
7     d2         near
====  =========  =========

A FRAME job waits until the dispatcher has applied every earlier FRAME job and no pair of camera
c that uses the free slot is in flight. A FRAME for a camera with no CALIB since core reset, or a
job with fewer than two held samples, writes nothing.

Transform and dispatcher
------------------------

The transform reads the point queue in stream order. A COLUMN entry switches it to the next column
pose buffer and applies the band closures of the new column. A FRAME entry waits for its job and
then flips the camera's slot bit. A CALIB entry loads the camera's sector and band geometry. A
FLUSH entry closes all eight bands. A POINT entry is transformed:

.. code-block:: text

   x_w = add(((R00 x + R01 y) + R02 z), T0), and likewise y_w with row 1 and T1, z_w with row 2 and T2

The pre-test selects the cameras whose sector holds the column, at most two, lowest index first.
Each selected camera makes a pair that carries the point, the camera, the camera's band bit and
slot bit, and its u0, v0 and k. A pair for a camera that is not ready (no FRAME job written since
its CALIB) is dropped and counted at once, and sets ``status_drop``. Points of a column whose job
failed are dropped and counted (see Status).

Each camera has a band bit that toggles when its band closes. A closure is sent to the band flush
queue, and the camera's flush is pending until the flush engine reports it done. While a flush of
camera c is pending, a new pair of camera c and a second closure of camera c wait in the
dispatcher. The flush of a band starts once the in-flight count of its camera is zero.

Pairs go through a 4-entry pair FIFO to the dispatch bus, which is registered at the dispatcher
and again at each lane's input. Lane n takes a pair in the cycles at which the block's 64-cycle
phase counter equals 21n. A lane whose issue cycle finds the FIFO empty idles for that interval.

The dispatcher counts the pairs in flight for each camera and slot. A count rises when a pair
enters the pair FIFO and falls when its depth update is written or a lane drops it.

Lane
----

A lane takes one pair every 64 cycles and holds up to three pairs in flight, each in its own
operand context. It has one pipelined multiplier, one pipelined adder with near and far paths, a
seed table and a finishing stage, driven by a fixed schedule table with an issue interval of 64
cycles.

.. code-block:: text

   1  x0 = add(((K00 x_w + K01 y_w) + K02 z_w), o0), and y0 with row 1 and o1, z0 with row 2 and o2
   2  r = recip(z0);  u = mul(x0, r);  v = mul(y0, r)
   3  two passes, each:
        x = add(x0, neg(mul(d0, v)));  y = add(y0, neg(mul(d1, v)));  z = add(z0, neg(mul(d2, v)))
        r = recip(z);  u = mul(x, r);  v = mul(y, r)
   4  keep = gt(z, near) and 0 <= cu <= 63 and 0 <= cv <= 15, where
        cu = (floor_int(u) - u0) >>> k and cv = (floor_int(v) - v0) >>> k (33-bit signed)
      cell = 64 cv + cu;  word = cell >> 2;  bank = word[0];  address = word[7:1];  lane = cell[1:0]
      value = depth(z)

Here u, v and z of step 4 are those of the second pass. The passes always run twice, with no
convergence test. A pair that fails step 4 is dropped and reported to the dispatcher, which counts
it in the camera's band. It does not set ``status_drop``.

The list holds 33 multiplications, 21 additions and 3 seed look-ups. Three of its products (u
of step 2 and x and u of the first pass) are never read, so the lane issues 30 multiplications and
20 additions, with no change to any result. The dependent chain, z0 to the second pass's v and z,
is 29 binary32 operations and 3 seeds. With the multiplier's latency of 3 cycles and the adder's
of 4, the pair latency is 143 cycles, so three pairs overlap at an issue interval of 64 cycles
(three contexts cover up to 192). The table and its derivation are in "Lane schedule".

Depth-test loop
---------------

A depth request names a camera, a bank, an address, a lane of the word and a 16-bit depth. Each
depth unit has one request register per lane, filled from the lanes by the crossbar, and grants
one request per cycle, round robin over the lanes, with the flush engine last.

=====  ======================================================================================
Cycle  What happens
=====  ======================================================================================
G      the arbiter grants a request and drives the bank's address, ``ce_in`` and read
G+1    read data, 2:1 bank select, read register
G+2    16-bit compare, merge of the new depth into its lane of the word, same-address forward,
       merged register
G+3    write of the merged word, from the merged register
=====  ======================================================================================

An update granted in cycle g reads the array before the writes of the updates granted in g-1 and
g-2. In cycle G+2 it compares its bank and address with those of these two updates, and the
younger match supplies the word in place of the read data. The arbiter grants no request to a
bank in a cycle in which that bank presents a write. The depth unit always writes the merged
word, even when the old depth is kept. Grant to write is four cycles, counted inclusively, in
every case.

Bands and flush
---------------

The flush engine takes closures from its queue in order. It waits until the camera has no pair
in flight, sends the header beat, then reads both banks of the camera at each address 0 to 127,
sends the two words as one beat and writes 0xFFFF into every depth of both words at G+3. Each
address takes a read and a write cycle of the bank port, so a band takes at least 257 cycles. The
engine reads only while its output buffer has room, so ``out_ready`` low stops it without loss.
When the last beat has been sent it reports the camera done to the dispatcher.

After core reset every depth unit writes 0xFFFF into both banks at all 128 addresses, and the
decoder reads no beat until this clear has ended.

The following rules of the flush were settled with the Murphi model of the loop (see "Depth-test
loop model"):

* The flush engine is granted only in a cycle in which no lane is granted and neither bank
  presents a write, because its read covers both banks.
* A flush read is issued only if the beats in the output buffer, plus the reads in G+1 and G+2,
  leave room for it.
* The header enters the buffer only when the camera's in-flight count is zero and the buffer has
  room.
* The camera is reported done after the clear write of its last address, not when its last beat
  leaves, so that no pair of the next band can be granted before the band is clear.
* A flush is not a forwarding source, because its band has drained and the next band's pairs
  wait.

The model found two faults in weaker variants of these rules, and each is a directed case of the
testbench. Forwarding from the previous merged word alone loses an update granted two cycles
after another to the same word (``same_word``). Letting a new pair of a closed camera pass the
pending flush writes its depth into the old band (``close_pending``).

Status
------

``ldp_status`` holds the three sticky bits and the point counter, all cleared only by core reset.
``status_drop`` is set when a point is dropped, by the decoder (a POINT beat with no valid COLUMN
beat since a reset) or by the transform (a column whose job failed), and when the dispatcher drops
a pair because its camera is not ready. ``status_point_drops`` counts the dropped points and
saturates at 0xFFFF.

A pair that fails the exact frustum test is counted in its band header and nowhere else. Such
pairs are ordinary traffic, since a lidar's beams reach above and below a camera's image and some
returns lie inside its near plane. Were they to set ``status_drop``, the bit would be set within
the first frame and could no longer show a fault. The band headers give the rate of these misses
for each camera.

Resets
------

Each reset pin drives a synchronizer in its own domain that asserts asynchronously and releases
on the second clock edge. The logic behind it is reset synchronously. Each domain's reset also
reaches the other domain's registers through a two-stage synchronizer that is synchronous on both
edges, so the registers of a domain that is not reset never see a reset edge between their clock
edges.

The ingest FIFO is cleared by a handshake. While either reset is seen on the ingest side, the
write side accepts nothing. The core side clears its read pointer and the decoder's partial packet
while its own reset or the ingest reset is seen, and signals that it is clearing. The write side
clears its pointer only when it sees that signal, and the core side keeps signalling until its
synchronized copy of the write pointer reads zero. ``in_ready`` rises only after this has ended.
Both pointers therefore always agree.

``in_ready`` is also gated directly by the ingest reset synchronizer and by a third synchronizer,
``u_core_reset_ingest``, which is fed by ``rst_core_n`` and clocked by ``clk_ingest``. Both assert
with their pins, so ``in_ready`` falls as soon as either pin falls, between ingest edges, and both
release on an ingest edge. The write side's registers see the core reset only through their
synchronized copy, so in the ingest cycles before that copy rises they may still write a beat that
the source offers. That beat has not been transferred, because ``in_ready`` is already low, and it
is cleared with the FIFO.

The minimum reset length of 16 core cycles and 8 ingest cycles covers two synchronizer stages of
each domain, one more cycle of the other domain, and the FIFO handshake.

Scan and clock gating
---------------------

Every functional flop is a scan flop (SDFH, whose only output is QN, so the chains invert). The
flops of the synchronizers (``ldp_reset_sync`` and ``ldp_sync_bit``) are the only ones that are
not scanned: the three reset synchronizers, the 14 Gray pointer bits and the copies of the resets,
the clear handshake and the bank clear. There are eight chains: chain 0
holds the ``clk_ingest`` flops and chains 1 to 7 the ``clk_core`` flops, balanced within 10%. No
chain crosses a clock domain, so none needs a lockup latch, and no chain ends on a synchronizer's
first stage. The flow swaps the flops after the floorplan and stitches the chains by location
after global placement.

Clock gates (``ICGx*`` behind ``ldp_clock_gate``, test enable on ``SE`` from ``scan_en``) cut the
clock of each lane, the pose interpolator, the transform, each depth unit and the flush engine
when they are idle. The SRAMs keep a free clock and use ``ce_in``. In the scan modes
``test_mode`` bypasses the reset synchronizers.

Clocking
--------

The block has two clocks, which are asynchronous to each other.

============  ========  ==============  ==================================================
Clock         Period    Source          Registers
============  ========  ==============  ==================================================
clk_core      1.25 ns   south centre    everything but the ingest write side, and the
                                        read side of the two FIFO register files
clk_ingest    2.5 ns    south centre    ingest write side, write side of the register
                                        files, the ingest reset synchronizer
============  ========  ==============  ==================================================

The core rate follows the LPDDR5X-6400 controller of the SoC. Signals cross between the clocks
only through these paths, each bounded by a maximum delay of one core period, and the read
pointer's Gray bits by half of one, since that pointer can step on every core cycle and its bits
must reach the ingest side less than one step apart:

* the FIFO's Gray-coded write and read pointers, through two-stage synchronizers,
* the reset copies, the FIFO clear handshake and the end of the bank clear (which opens
  ``in_ready``), through two-stage synchronizers,
* the FIFO words, written on ``clk_ingest`` and read on ``clk_core`` from the register file
  only after the write pointer that covers them has passed its synchronizer.

Each reset pin also reaches ``in_ready`` through the preset pin of a synchronizer on
``clk_ingest``. The flow bounds that path at 2.0 ns including the port's 1.1 ns output delay (see
the interface, section Resets). Sign-off leaves it untimed.

``clk_core`` is one tree from the south centre, balanced to the flops' mean arrival. The SRAM
clock pins are taken off before the tree is built and hung on it afterwards, about 40 ps (at the
fast corner) ahead of the flops' mean. An SRAM input then meets its 50 ps hold with few buffers,
and the read in cycle G+1 of the depth loop gains that time. ``clk_ingest`` has a small tree of
its own in the west, next to the FIFO.

In the ``shift`` mode both clocks run at 10 ns, ``test_mode`` is 1, both reset pins are held at
1 and ``scan_en`` is timed.

Size
----

The block was planned at about 50,000 logic cells with three lanes. The first synthesis of the
full RTL (flow run ``synth``, see the run records) gave 105,089 cells, of which 16,870 are flops
and 8,124 buffers, in 13,482 um2, and 22 macros of 8,886 um2. The larger count comes from the
storage that the function needs and the plan did not count.

=============================================  ==========  ==============================
Part                                           Cells       Main contents
=============================================  ==========  ==============================
three lanes                                    about 34k   two binary32 units each, three
                                                           contexts, schedule table
pose interpolator and history                  about 20k   two binary32 units, two pose
                                                           buffers, 16 registers
transform and dispatcher                       about 18k   two binary32 units, pair FIFO,
                                                           in-flight and drop counters
decoder                                        about 11k   16-entry point queue, packet
                                                           bodies
crossbar, depth units and flush                about 20k   request registers, forwarding,
                                                           output buffer
=============================================  ==========  ==============================

The unit figures come from each unit's own synthesis and add up to more than the block, because
the block's flat synthesis shares and merges logic. ``LANES`` stays at 3 because the throughput
target sets it. Each lane adds the same share of the rate, so two lanes would give 31.25 pairs per
1,000 cycles against the 46.875 required, although two would come nearer the planned 50,000 cells.
The planned size is corrected to about 105,000 cells. No
function was removed and nothing was added to reach a size. The locked ceiling is 100,000 cells,
against which the synthesized netlist may hold 150,000.

RTL freeze
----------

The RTL is frozen from the commit that declares it in this section. The outline is fixed with it
at the size that the 56% starting utilization gives for the frozen netlist (105,315 cells and
13,480 um2 at synthesis, flops counted at scan size, and 8,886 um2 of macros):

==========  ==========================  =====================
Outline     Size                        Area
==========  ==========================  =====================
Die         257.58 x 171.72 um          44,232 um2
Core        253.26 x 167.40 um          42,396 um2
==========  ==========================  =====================

The CI floorplan check holds the placed design to this outline. The testbench's ten runs cover
99.6% of the RTL's lines and 98.9% of its branches (sign-off's coverage check, first sign-off
run), with no exclusion. A later RTL change needs a reason from a report, a review finding or a
failing test, and its commit names that reason.

Change record
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Release
     - Change
     - Reason
   * - 1.2
     - ``status_drop`` is no longer set by a pair that fails the exact frustum test. Dropped points
       and pairs of a camera that is not ready still set it. Ports, ``status_point_drops``, the
       band headers and every other status bit are unchanged (see Status).
     - The ``status_drop`` run of the testbench, on release 1.1's RTL, saw the bit set 1,032 core
       cycles into ordinary traffic with no fault, before the first depth update was written (run
       record "status_drop set by ordinary traffic"). The RTL is frozen, so the change is made as
       an ECO on the signed-off layout. The RTL and test patches are applied to a copy of the
       frozen sources, and the gate change to release 1.1's routed database.
   * - 1.3
     - Release 1.2's RTL, model, case and design changes are part of the sources.
     - The same failing testbench run as release 1.2. Release 1.3 is a new layout on the same
       outline, so the change no longer needs to be an ECO.
   * - 1.3
     - ``in_ready`` is gated directly by a synchronizer of ``rst_core_n`` on ``clk_ingest`` too, so
       it is low at every ingest edge after either reset pin falls (see Resets).
     - With ``rst_core_n`` falling alone, ``in_ready`` stayed high for up to two ingest edges, and
       the beats taken there were cleared with the FIFO, against the rule that no port accepts a
       transfer while the logic behind it is in reset.
   * - 1.3
     - With four lanes the transform starts points at least 13 cycles apart in place of 16 (see
       the unit table). Two and three lanes are unchanged.
     - At four lanes with one pair a point the block retired 58.39 pairs per 1,000 cycles with 16
       points a column, against 62.5.
