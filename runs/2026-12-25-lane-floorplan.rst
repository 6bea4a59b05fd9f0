Lane floorplan for release 1.3
==============================

In releases 1.1 and 1.2 no lane lay beside its calibration RAM. The placer spread lanes 1 and 2
along the whole south edge and put lane 0 among the depth banks, and the RAMs stood in a column
that the lanes never reached (``scripts/lane_report.py`` on release 1.2's ``7_eco.odb``: centroids
51 to 63 um from their own RAM, lane 1 within 0.6 um of lane 2's RAM, lane 0's 10-90% box in the
z-buffer array). Three floorplans were built on release 1.3's first synthesis (104,698 cells),
each through global placement, and the second and third through the clock trees and global
route, in ``build/flow`` and ``build/trialE`` of the development checkout at 8 threads.

Attempts
--------

#. Lanes stacked north to south in a column 60 um wide (55% density) between the transform and
   the array, each held by an inclusive region. The scan swap destroys each flop and creates its
   twin, which dropped the flop from its region, so about 4,350 lane flops were placed freely
   (the white holes in the lanes). The column also pushed the transform and the pose
   interpolator around it into the rows north and south of the array. Fixed in
   ``scan_swap.tcl``, which now keeps each flop's group.
#. Lanes on the array's north, west and south faces (``lanes_faces_placed.png``, after global
   placement), sized at 60% density. The transform stayed whole in the west, but the crossbar
   was pulled west of lane 1, between the transform and the lanes, and the lanes' buses to the
   dispatcher grew.
#. Lanes in a column 55.8 um wide (60% density) between the transform and the array
   (``lanes_column_placed.png``, after detailed placement). The crossbar lies east of the lanes,
   by the array. The transform and the pose interpolator again take part of the rows north and
   south of the array.

============================  =============  ============  ============  ============
Figure                        Release 1.2    Attempt 2     Attempt 3     Source
                                             (faces)       (column)
============================  =============  ============  ============  ============
HPWL after detailed           610.6 mm       674.8 mm      640.8 mm      ``detail_place`` log
placement
Lane checks passed            3 of 9         9 of 9        9 of 9        ``lane_report.py``
Lane-to-RAM nets (read data,  13.7 mm        5.3 mm        4.2 mm        ``lane_report.py``
address, enables)             (routed)       (HPWL)        (HPWL)
Calibration write data nets   7.7 mm         15.1 mm       8.8 mm        ``lane_report.py``
                              (routed)       (HPWL)        (HPWL)
Hold cells, tree stage        4,875          2,128         2,472         hold* names
Hold cells, global route      2,950          1,348         877           hold* names
Global-route wire             962.2 mm       1,058.0 mm    1,016.6 mm    ``GRT-0018``
Global-route overflow         0              0             0             ``GRT-0096``
Setup after global route      +7.2 ps        +1.7 ps       +2.3 ps       stage log
Hold after global route       +15.0 ps       +15.0 ps      +15.0 ps      stage log
============================  =============  ============  ============  ============

``scripts/layout_picture.py`` drew both pictures in ``runs/pictures``. The hold columns of attempts
2 and 3 include the scan chains' leaf order (run record "Hold repair
by class on release 1.2's base"). Attempt 3 is release 1.3's floorplan.

What the lanes cost
-------------------

Holding each lane in one band costs wire against release 1.2's free placement: 30 mm of HPWL in
attempt 3, and 54 mm of global-route wire, of which the scan chains' leaf order accounts for about
15 mm (its hop length on release 1.2's base). The lanes' own nets to their RAMs fell to a third,
but the buses between the lanes, the dispatcher and the crossbar, and the transform and pose
interpolator cells pushed to the far side of the column, grew more. The worst setup path after
global route in attempt 3 is no longer the band flush to the dispatcher's drop counters (+23 ps
there) but the pose interpolator's instruction register to its multiplier's clock-gate enable,
+6.1 ps on a second global route, across the interpolator's two parts.

Not tried: a fourth floorplan, such as a region for the transform or the pose interpolator, or a
lane density other than 55% and 60%. The wire-length and power targets of release 1.3 are judged
on the release build's sign-off (see its run record).
