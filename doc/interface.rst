Themisto-LDP interface
======================

Themisto-LDP takes one 128-bit valid/ready stream of lidar points, IMU pose samples and
configuration packets on the ingest clock, and returns the z-buffer band of each camera as a
128-bit valid/ready stream on the core clock. This document gives what you see at the ports.
The internal pipeline is described in the specification.

Ports
-----

======================  =====  =====  ==========  ======  ==========================================
Port                    Dir    Width  Clock       Edge    Function
======================  =====  =====  ==========  ======  ==========================================
``clk_core``            in     1                  south   core clock, 800 MHz (1.25 ns)
``clk_ingest``          in     1                  south   ingest clock, 400 MHz (2.5 ns), asynchronous
``rst_core_n``          in     1      async       south   core reset, active low
``rst_ingest_n``        in     1      async       south   ingest reset, active low
``in_valid``            in     1      clk_ingest  west    beat valid
``in_data``             in     128    clk_ingest  west    beat
``in_ready``            out    1      clk_ingest  west    beat accepted when high with ``in_valid``
``out_valid``           out    1      clk_core    east    band beat valid
``out_data``            out    128    clk_core    east    band beat
``out_last``            out    1      clk_core    east    last beat of a band
``out_ready``           in     1      clk_core    east    band beat accepted when high with ``out_valid``
``scan_en``             in     1      shift       south   scan shift enable, 0 in functional mode
``test_mode``           in     1      static      south   1 in scan modes, 0 in functional mode
``scan_in``             in     8      shift       south   scan chain inputs, chain 0 on ``clk_ingest``
``scan_out``            out    8      shift       south   scan chain outputs
``status_busy``         out    1      clk_core    south   work is held anywhere in the block
``status_error``        out    1      clk_core    south   sticky: a beat or packet was dropped as malformed
``status_fallback``     out    1      clk_core    south   sticky: a job used the nearest sample (no bracket)
``status_drop``         out    1      clk_core    south   sticky: a point, or a pair of a camera not ready, was dropped
``status_point_drops``  out    16     clk_core    south   points dropped since core reset, saturating
======================  =====  =====  ==========  ======  ==========================================

Both streams follow the usual valid/ready rule. A transfer takes place on a rising edge at which
valid and ready are both high. Once ``out_valid`` is high, ``out_data`` and ``out_last`` hold until
the transfer. ``in_valid`` may be raised and lowered freely by the source.

The port timing budgets count from the mean clock arrival at the block's registers. The ingest
stream has 1.1 ns of input and output delay. The band stream has 0.5 ns of output delay toward the
fusion fabric, and ``out_ready`` 0.5 ns of input delay from it. The status ports have 40% of the
core period.

Beats and packets
-----------------

Every beat of the ingest stream has the same header. Times are 32-bit unsigned ticks of the
vehicle time base. Coordinates, quaternions and calibration values are IEEE 754 binary32.

===========  ======  ===========================================================
Bits         Field   Meaning
===========  ======  ===========================================================
[127]        START   1 on the first beat of a packet, 0 on the others
[126:124]    TYPE    packet type, repeated on every beat
[123:120]    INDEX   beat number inside the packet, 0 on the first beat
[119:0]      body    as given per type below, unused bits are ignored
===========  ======  ===========================================================

====  =======  =====  =========================================================
TYPE  Packet   Beats  Body
====  =======  =====  =========================================================
1     COLUMN   1      [15:0] column index, [63:32] firing time t
2     POINT    1      [31:0] x, [63:32] y, [95:64] z in the sensor frame (m)
3     IMU      3      pose sample, see below
4     FRAME    1      [2:0] camera, [63:32] frame start time t_f
5     CALIB    6      static calibration of one camera, see below
6     FLUSH    1      none
====  =======  =====  =========================================================

Types 0 and 7 are unknown. An IMU sample carries the sample time and the pose of the sensor
frame in the pose frame, as a quaternion (w, x, y, z) and a translation (m). The sensor frame is
the lidar's own frame, which is fixed to the vehicle body, and the cameras' calibration is given
in it. The pose frame must be a local frame that the source re-centres, so that every translation
stays within 1 km of its origin. At that range a binary32 translation resolves 61 um, which keeps
the velocity and projection errors far below a pixel, whereas a map frame (UTM, about 5,000 km)
would resolve only 0.5 m.

=====  ================  ================  ================
Beat   [31:0]            [63:32]           [95:64]
=====  ================  ================  ================
0      time              qw                qx
1      qy                qz                tx
2      ty                tz                unused
=====  ================  ================  ================

A CALIB packet carries the camera's band geometry on beat 0 and its projection matrix P (3 x 4,
row major, mapping a point in the sensor frame to homogeneous pixel coordinates) on beats 1 to 4.
The source folds the camera's intrinsics and its extrinsics relative to the lidar into P.

=====  ==============================================================================
Beat   Body
=====  ==============================================================================
0      [2:0] camera, [31:16] first column of the sector, [47:32] last column,
       [63:48] u0 and [79:64] v0 (signed pixels), [83:80] k (cell size 2^k pixels)
1      P00 at [31:0], P01 at [63:32], P02 at [95:64]
2      P03, P10, P11
3      P12, P13, P20
4      P21, P22, P23
5      [31:0] tau (ticks per image row), [63:32] near plane (m)
=====  ==============================================================================

A sector holds the columns from first to last inclusive. When first is greater than last the
sector wraps through column 0. After core reset every camera's sector holds every column, its
band geometry is zero and it has no calibration. Send a CALIB packet for every camera, and give a
camera that is not used a sector on a column index that the lidar never sends. A camera without
a CALIB packet holds every column, so it can take one of the two cameras of a point, and its pairs
are then dropped.

Band output
-----------

A band is one header beat followed by 128 data beats, with ``out_last`` on the last data beat.
Data beat a (0 to 127) carries cells 8a to 8a+7 of the camera's 64 x 16 grid, four 16-bit depths
from bank 0 at address a in [63:0] and four from bank 1 at address a in [127:64]. Cell n sits at
bits [16(n mod 8)+15 : 16(n mod 8)] of the beat. Cell n is column n mod 64 and row n / 64 of the
grid. A depth is the camera-frame depth in units of 1/256 m, and 0xFFFF marks an empty cell.

==========  ==============================================================
Bits        Header field
==========  ==============================================================
[2:0]       camera
[7:3]       zero
[15:8]      band number of this camera since core reset, modulo 256, 0 for the first band after
            core reset
[31:16]     pairs of this band written to its z-buffer, nearer or not, saturating at 0xFFFF
[47:32]     pairs of this band that were dropped, saturating at 0xFFFF
[127:48]    zero
==========  ==============================================================

Bands leave in the order in which they were closed. A FLUSH beat closes the eight bands in
camera order, and a COLUMN beat that closes several bands closes them in camera order. With
``out_ready`` held high, a band takes 257 core cycles from its header to ``out_last`` (fewer if
``out_ready`` was low during the band before it, since the four-beat output buffer then fills),
and the bands of one FLUSH beat start 260 cycles apart once their cameras have no pair in flight
(2,077 cycles for the eight).

Normal operation
----------------

The source sends, in this order for each firing column: any IMU samples due, any FRAME beats due,
the COLUMN beat, then the column's POINT beats. The source must send an IMU sample whose time is
newer than a column's firing time before that column's COLUMN beat, and IMU samples in time
order (two may share a time). Any two live times must lie less than 2^31 ticks apart, and every
sample held in the pose history (the 48 newest since core reset) is live. The tick counter may
wrap.

Each POINT belongs to the last COLUMN beat before it. The point is deskewed with the pose
interpolated at the column's time, and is sent to the cameras whose sector holds the column, at
most two and lowest camera index first. Each point-camera pair is projected with the camera's
pose-combined calibration of its latest FRAME beat, corrected for the rolling shutter, and its
depth updates the camera's z-buffer cell if it is nearer.

A camera's band closes when a COLUMN beat leaves its sector (the previous column was in the
sector in force when that column was processed, and the new column is not in the present one),
and on a FLUSH beat. The band is then streamed out and its z-buffer cleared.

Sustained rate
--------------

With the default ``LANES = 3`` the block retires 3 pairs every 64 core cycles (46.875 pairs per
1,000 cycles, 37.5 M pairs/s), or 18.75 M points/s when every point falls in two sectors. The
ingest stream accepts one beat per ingest cycle while the 64-beat FIFO has room.

The rate holds while each column brings at least as many pairs as the lanes take during one
COLUMN job of the pose interpolator (under 256 cycles, so 12 pairs at three lanes and 16 at four)
and FRAME beats are rare. Shorter columns leave the lanes waiting for the column pose.

Status
------

``status_busy`` is high while any beat, point, job, pair, flush or bank clear is held inside the
block. ``status_error`` is set by any dropped beat or packet listed under Errors.
``status_fallback`` is set when a COLUMN or FRAME job uses the nearest held sample because no
sample pair brackets its time. ``status_drop`` is set when a point is dropped for any reason, and
when a pair is dropped because its camera is not ready. A pair that fails the exact frustum test
is counted only in its band header. Such misses are part of ordinary traffic (beams above or below
a camera's image, returns inside its near plane), so they would set the bit within the first frame
and hide a real fault. The three sticky bits and the counter clear only on core reset.

Resets
------

Each reset pin may be asserted alone or together with the other at any time, with no relation to
either clock. Both clocks must run while a reset pin is low. Either clock may stop while both reset
pins are high.

=================  =========================================================================
Reset              What it clears
=================  =========================================================================
``rst_ingest_n``   the ingest FIFO (both sides) with the beats still in it, and the decoder's
                   partial packet. Packets that the decoder has completed are kept.
``rst_core_n``     every core register, the ingest FIFO (both sides), the z-buffers (by a
                   clear of 128 cycles after release), pose history, calibrations and status
=================  =========================================================================

A reset pin must stay low for at least 16 core cycles and 8 ingest cycles, whichever is longer
(20 ns at the functional clocks). That covers the two-stage synchronizers of both domains and the
handshake that clears the FIFO.

``in_ready`` is gated directly by a reset synchronizer of each pin on ``clk_ingest``, so it falls
as soon as either pin falls, between ingest edges. It is then low at every rising edge of
``clk_ingest``, and no beat is transferred, until it rises again. The path from each pin to
``in_ready`` is asynchronous. The flow bounds it at 2.0 ns, of which the port's output delay takes
1.1 ns and the block 0.9 ns. A pin that falls at least 2.0 ns before a rising edge of ``clk_ingest`` has
closed the port at that edge. A fall closer to the edge leaves the transfer at that edge undefined
for the source, so the SoC's reset controller should assert either pin within 0.5 ns after a
rising edge of ``clk_ingest``. On release 1.3's routed database the block's part of the path is
556 ps from ``rst_ingest_n`` and 510 ps from ``rst_core_n`` at the slow corner (``make
reset-paths``).

After either reset, ``in_ready`` stays low until both sides of the FIFO have left reset and been
cleared, and after core reset until the bank clear has finished (at most 200 core cycles after
``rst_core_n`` rises). After an ingest reset alone, ``in_ready`` rises at most 5 ingest cycles and
3 core cycles after ``rst_ingest_n`` rises. The first beat offered after ``in_ready`` rises is
accepted.

``out_valid`` is low from the core cycle after ``rst_core_n`` falls until the bank clear has
finished. A reset of the ingest domain alone leaves the core running: the pose history,
calibrations, z-buffers and bands in progress are kept. If the decoder holds a partial packet, it
drops it and sets ``status_error``. It also drops every POINT beat (counting it) until the next
COLUMN beat, so points never attach to a column whose COLUMN beat was lost.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Outcome
   * - beat without START where a packet must start
     - beat dropped, ``status_error``
   * - unknown TYPE
     - packet dropped, ``status_error``
   * - TYPE or INDEX changes inside a packet
     - partial packet dropped, ``status_error``, and the beat is taken as a new packet if it has START
   * - START inside a packet
     - partial packet dropped, ``status_error``, and the new packet starts
   * - START beat whose INDEX is not 0
     - the beat and any partial packet dropped, ``status_error``
   * - POINT before any COLUMN since a reset or since a dropped COLUMN beat
     - point dropped and counted, ``status_drop``
   * - column with fewer than two held samples
     - its points dropped and counted, ``status_drop``
   * - no held sample newer than the job, or every held sample newer
     - nearest held sample used, ``status_fallback``
   * - pair for a camera not yet ready (note 1)
     - pair dropped, counted in the band header, ``status_drop``
   * - pair failing the exact frustum test
     - pair dropped, counted in the band header only
   * - FRAME for a camera with no CALIB since core reset
     - FRAME ignored

Note 1: a camera is ready once a FRAME job for it has been written after its first CALIB packet
since core reset. A later CALIB packet leaves it ready, and its new P, tau and near take
effect at the camera's next FRAME beat.

A beat of TYPE COLUMN that is dropped as malformed has lost a column, so the POINT beats after
it are dropped until the next valid COLUMN beat, as after a reset.

Shared resources and ordering
-----------------------------

========================================================  ==============================================
Case                                                      Outcome
========================================================  ==============================================
two lanes request the same camera in one cycle            granted round robin over the lanes, the other
                                                          waits, both updates apply
back-to-back updates to one word                          each update sees every earlier one, the word
                                                          ends with the nearest depth of each cell
updates to the two banks of a camera                      independent, one grant per camera per cycle
an update and a flush of its camera                       cannot meet: pairs of a closed band are all
                                                          written before its flush starts, and pairs of
                                                          the next band wait until the flush has ended
an update and the bank clear                              cannot meet: no beat is read before the clear
                                                          has ended
a CALIB packet while lanes are busy                       no drain. Band geometry applies to pairs made
                                                          after it, P, tau and near from the camera's
                                                          next FRAME beat
a FRAME beat while pairs of its camera are in flight      no drain. Pairs made before it use the earlier
                                                          frame, pairs after it the new one
a band closing while pairs of its camera are in flight    the flush waits until they are written, later
                                                          pairs of the camera wait for the flush
a second close of a camera whose flush has not ended      the COLUMN or FLUSH beat waits until that flush
                                                          has ended, so every band is streamed alone
IMU or CALIB data while a job reads the pose history      the write waits until the job has ended, so each
                                                          job sees exactly the samples sent before it
a column outside the pose history                         nearest held sample, ``status_fallback``
========================================================  ==============================================

The order in which two updates to one cell are applied is free, since the cell keeps the
minimum of its depths.
