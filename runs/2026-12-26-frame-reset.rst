A FRAME job left waiting across a core reset
============================================

The mutant
----------

In ``rtl/ldp_pose_interp.sv``, line 738 clears the flag ``outstanding`` at core reset. The flag is
set when a FRAME job finishes and cleared by ``frame_apply`` once the transform has applied the
job's entry. While it is set the interpolator starts no FRAME job (specification, section Pose
interpolator). The mutant replaces that line with an empty statement, so a core reset keeps the
flag.

The mutated RTL is a copy of ``rtl/`` with only that line changed; the sources of the project were
not changed. Each bench below was built with Verilator 5.046 as the verification guide gives
(section Building and running), and each run had ``+period_ns=1.25`` last, as sign-off adds it.

On the bench of commit 06a386e, all eleven plusarg lines of ``design.json`` passed on the mutant
(``BENCH PASS``). In those runs no core reset falls while a finished FRAME job waits: the
transform applies a FRAME entry within a few cycles of the job's end, unless something ahead of it
in the point queue is stalled.

The test
--------

``frame_reset`` in ``tb/themisto_ldp_tb.sv`` is a new part at the end of ``+test=resets_phase``,
once with a core reset and once with both resets:

#. a core reset between cases, then ``out_ready`` held low;
#. FLUSH, FLUSH, then a FRAME beat for camera 0, which has no CALIB packet. The first FLUSH's band
   is held, the second FLUSH waits in the transform, and the FRAME entry waits behind it. The FRAME
   job itself finishes at once in the interpolator, and ``outstanding`` is set;
#. 400 core cycles later, with a band beat offered, a reset of random length;
#. ``short`` played whole with random backpressure, its 129 band beats compared and its status
   and depth updates checked against its ``.meta`` file.

Had the flag survived the reset, the first FRAME job of ``short`` would wait for a
``frame_apply`` that never comes, and its FRAME entry for a job that never ends.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - mutant, new bench, ``+test=resets_phase +seed=5``
     - ``BENCH FAIL``: ``no progress for 6000 cycles: 0 beats unsent, 129 band beats expected,
       ... status_busy 1`` at core cycle 69,242, in the core-reset variant
   * - mutant, new bench, ``+test=resets_phase`` with seeds 12, 13 and 14
     - ``BENCH FAIL``, the same error at core cycles 69,132 to 69,161
   * - RTL, new bench, ``+test=resets_phase`` with seeds 5, 12, 13 and 14, each with
       ``+verilator+rand+reset+0``, ``+1`` and ``+2``
     - ``BENCH PASS`` (12 runs)
   * - ``tb/lanes_run.sh`` (three and four lanes)
     - 14 of 14 passed, ``resets_phase`` among them
   * - ``signoff run signoff/themisto_ldp.toml --only lock,design,bench,coverage,mutants``
     - ``SIGNOFF PARTIAL``, 5 passed: bench 15 of 15, coverage 99.702% of lines (1,340 of 1,344)
       and 99.015% of branches (603 of 609), mutants 26 of 30 and 19 of 20 with the five
       survivors that the verification guide lists

In the sign-off run, ``resets_phase`` took 66,719 core cycles (62,623 before) and 0.41 s of
processor time; the other ten runs took the same core cycles as before. The two new parts end at
core cycles 64,371 and 66,419, each with 129 band beats in one band and 8 depth updates. Before the
change, coverage was 99.55% of lines (1,338 of 1,344) and 98.85% of branches (602 of 609).

The routed build
----------------

The machine had no build, so ``make views NUM_CORES=8`` ran in a fresh clone of 06a386e, whose
flow inputs are those of release 1.3, and ``make signoff-checks NUM_CORES=8`` followed there once
the clone was brought to 9e8f8e1 (every flow stage was skipped as unchanged). Detailed
routing ended with 0 violations.

* Sign-off: SIGNOFF OPEN, 27 passed, ``rtl`` open on its two tool rows with the same 5,463
  registers and 2 read enables as before (sign-off 1.6d). ``gatesim`` passed 22 of 22 items, so
  ``resets_phase`` with its FRAME part passed on the synthesized and on the final netlist from
  three random starts and from all ones. The ``signoff.csv`` that ``--record`` wrote is equal
  byte for byte to the committed one (setup +23.3 ps, hold +8.2 ps, 116.4 mW, 15,678 um2).
* Own scripts: model comparison, scan shift (8 of 8 chains), four-state reset (0 errors), layout
  targets, reset paths (509.8 and 555.9 ps at the slow corner against 900 ps) and the hold report
  passed.
* ``make lockstep``: 12 of 12 passed; ``resets_phase`` compared 100,054 clock edges with no
  mismatch.

CI
--

``.ci/run`` on a clean clone of 9e8f8e1, with an empty ``HOME``, pinned to seven cores
beside the routed build's placement and routing: 8 of 8 steps passed in 2,706 s.
