CI flow on a clean clone: shift-mode reset paths
================================================

``.ci/run`` was run on a fresh clone of commit 9897898, with an empty home folder. The sign-off
checks (lock, design, bench, mutants) passed in 272 s, and the flow reached the placed database
(synthesis 248 s, global placement 1,113 s). The CI gate then stopped on the shift mode:

.. code-block:: text

   Warning: There are 3 unconstrained endpoints.
     u_ingest.u_read.u_ingest_reset_sync.u_first_stage/D
     u_ingest.u_write.u_core_reset_sync.u_first_stage/D
     u_pose_interp.convert_tag[0][4]$_DFF_P_/D
   FAIL shift: 3 unconstrained endpoints.

In the scan modes ``test_mode`` bypasses the reset synchronizers, so these flops take their data
from a reset pin alone. The shift constraints bounded the reset pins with a maximum delay but
gave them no arrival, which leaves the paths unconstrained. The shift constraints now time the
reset pins as tester-driven inputs on the shift clock (3 ns, as every shift port), in place of the
maximum delay. On the same placed database the CI gate and ``signoff run --early`` then pass:

.. code-block:: text

   ci checks: passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

The whole CI run took about 36 minutes on 8 threads.
