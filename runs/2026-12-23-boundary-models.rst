Boundary models measured from flat timing
=========================================

Release 1.0's timing models came from ``write_timing_model``. On the third run's views every
compared arc missed flat timing by more than 5 ps: the model had one clock-to-output arc for
early and late paths, taken from the latest path (the earliest ``in_ready`` read 428 ps late at
the slow corner), and no derates in any arc. Post-processing could add the derates but not the
early arcs, so the models are now measured. ``flow/scripts/boundary_model.tcl`` times the routed
database in sign-off's form at each point of a grid, ``flow/scripts/boundary_lib.py`` writes a
late and an early library for each corner, and ``scripts/model_compare.sh`` compares every
signal port with flat timing. The flow guide describes the method.

The runs below used the third run's database (``7_eco.odb`` and ``7_eco.spef`` of the build of
commit dd4e224), whose flow inputs equal those of the release commit.

Port loads within one session
-----------------------------

The first measurement changed the output load within one session and gave clock-to-output tables
that did not change between 1 and 8 fF. Timing ``out_valid`` alone after each ``set_load``
showed why: OpenSTA keeps a net's reduced parasitics once it has timed the net.

=============================================  ========  ========  ========  ========
``out_valid``, slow corner, slack in ps        1 fF      4 fF      8 fF      16 fF
=============================================  ========  ========  ========  ========
each load in a fresh session                   -102.3    not run   not run   -126.0
loads in turn, first timing at 1 fF            -102.3    -107.0    -113.3    -124.8
loads in turn, first timing at 10 fF           -117.2    -117.2    -117.2    -124.8
loads in turn, SPEF read again after each      -102.3    -107.6    -114.2    -126.0
=============================================  ========  ========  ========  ========

``sta::delays_invalid``, ``set_delay_calc_incremental_tolerance 0`` and selecting the delay
calculator again left the third row as it was. Reading the SPEF after each ``set_load`` cured
this port, but with the load set on every output the tables again did not change up to 8 fF, so
each load now has a session of its own. Sign-off times once after reading its constraints, which
is the first row's case.

Models against flat timing
--------------------------

Fourteen sessions (two corners, seven loads, three at a time beside the second flow run's global
route) took 10 minutes. ``scripts/model_compare.sh`` then timed 12 flat points in fresh sessions
(two corners, input slews of 12 and 48 ps on every input, loads of 3, 10 and 40 fF), two at a
time, in 12 minutes, and the models at the same points. Each point compares 4,368 arcs: setup and
hold of 138 inputs, and clock-to-output and output transition, late and early, of 159 outputs at
three loads, for a rising and a falling port. The worst arc of each class over both slews:

=======================  ======  ============================  =======  ========  ==========
Class                    Corner  Port, edge, load              Flat ps  Model ps  Difference
=======================  ======  ============================  =======  ========  ==========
setup                    slow    ``scan_in[3]``, fall          -107.0   -106.8    +0.2
hold                     slow    ``scan_in[1]``, fall          207.0    206.8     -0.2
clock to output, late    slow    ``scan_out[4]``, fall, 40 fF  617.1    615.8     -1.4
clock to output, early   slow    ``scan_out[4]``, fall, 40 fF  545.1    543.9     -1.3
output transition, late  slow    ``scan_out[7]``, rise, 40 fF  135.8    133.7     -2.0
setup                    fast    ``in_data[117]``, rise        71.3     71.3      -0.1
hold                     fast    ``scan_in[5]``, fall          163.7    163.6     -0.1
clock to output, late    fast    ``scan_out[4]``, fall, 40 fF  362.3    361.0     -1.4
clock to output, early   fast    ``scan_out[4]``, fall, 40 fF  320.6    319.4     -1.3
output transition, late  fast    ``scan_out[4]``, rise, 40 fF  68.6     66.6      -2.0
=======================  ======  ============================  =======  ========  ==========

Every arc lies within 5 ps (``model_compare: PASSED``). The largest differences are at 40 fF,
between the grid's 32 and 64 fF, where the tables interpolate a delay that is not quite linear in
the load. The early output transitions equal the late ones to 0.1 ps.

Bad inputs
----------

The comparison was run on three sets of models that it must reject, with the same flat points:

=======================================================  ======================================
Models                                                   Result
=======================================================  ======================================
fast models at the slow corner (``MODEL_CORNER=fast``)   4,366 of 4,368 arcs beyond 5 ps at each
                                                         slew, up to -368.7 ps
release 1.0's model, read as both late and early         2,819 to 3,096 of 4,368 beyond 5 ps,
                                                         early ``in_ready`` +445.4 ps
first measurement, loads changed within one session      2,369 of 4,368 beyond 5 ps at the fast
                                                         corner, 48 ps slews
=======================================================  ======================================

``flow/scripts/boundary_lib.py`` refuses a measurement table with a hole in its grid (one delay
line of ``out_valid`` removed: ``out_valid lacks delays at [(30.0, 16.0)]``).

Ideal clocks
------------

In a top with the slow models and ideal clocks at 30 ps slew, OpenSTA took 441.6 ps out of the
late clock-to-output and hold arcs of ``clk_core`` ports and 386.3 ps out of the early
clock-to-output and setup arcs. The clock tree path tables give 433.3 and 378.6 ps at that slew,
so ideal-clock timing of the block is an estimate, as it is for any register before the tree.
With propagated clocks the arcs count as written. Only ``out_valid`` and ``out_ready`` were timed
this way.

Not run
-------

No shift-mode model was built; the integration note says how the scan ports are timed at the
top. The clock tree path arcs are not compared with flat timing. The comparison drives every
input at the same slew, as the models were measured, so a port's arc where two inputs meet at one
gate was not measured against a neighbour at another slew.
