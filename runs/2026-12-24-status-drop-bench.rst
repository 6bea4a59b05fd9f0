status_drop set by ordinary traffic
===================================

Release 1.1 sets ``status_drop`` for every dropped pair, including pairs that fail the exact
frustum test. A lidar's beams reach above and below each camera's image, and some returns lie
inside a camera's near plane, so such misses are part of ordinary traffic. The new
``status_drop`` run of the testbench shows the result. Its ``full_fov`` case is the workload with
the beams spread over -25 to +15 degrees and returns from 0.3 m, with no fault of any kind. On
release 1.1's RTL the bit rose at core cycle 1,186, which is 1,032 cycles into the case and before
the first depth update was written. From then on it could not show a fault.

The run was made on a copy of the frozen sources with only the test patch applied, through a
scratch sign-off configuration that points at that copy (``--only design,bench -j 4``, output in
``build/status_drop_bench/so_base1``):

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 67 s
   BENCH ERROR at 1483.125 ns, core cycle 1186: full_fov: status_drop set by frustum misses alone, after 0 depth updates and 0 bands
   BENCH ERROR at 34791.875 ns, core cycle 27833: full_fov: status_drop 1, expected 0
   themisto_ldp_tb: full_fov: 458 dropped pairs counted in 17 band headers, status_drop 1
   BENCH ERROR at 36031.875 ns, core cycle 28825: not_ready: status_drop set by frustum misses alone, after 3 depth updates and 0 bands
   BENCH FAIL status_drop: 3 errors
   BENCH ERROR at 19443.125 ns, core cycle 15554: exact_drop: status_drop 1, expected 0

The ``directed`` runs fail on ``exact_drop`` only, whose expected ``status_drop`` is now 0. The
``workload`` run passes on release 1.1's RTL, because every workload pair passes the exact test,
so the workload could never show the fault.

The fix is the ECO ``status_drop``, made under the RTL freeze. Only dropped points and pairs of a
camera that is not ready now set the bit, and a frustum miss is counted in its band header alone.
The RTL patch feeds only the transform's pair drops to ``ldp_status``. The test patch changes the model to the same rule, adds the ``full_fov``
and ``not_ready`` cases to the generator and adds the ``status_drop`` run (seed 11). After
``make eco-source`` the ECO's sign-off configuration gave, on the patched copy (output in
``build/status_drop_bench/so1``):

.. code-block:: text

   signoff run signoff/themisto_ldp_status_drop.toml --only lock,design,bench,coverage,mutants -j 4 --out build/status_drop_bench/so1
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 484 s
   themisto_ldp_tb: full_fov: 458 dropped pairs counted in 17 band headers, status_drop 0
   themisto_ldp_tb: not_ready: status_drop 0 after the misses of camera 0, core cycle 28899
   themisto_ldp_tb: not_ready: 7 dropped pairs counted in 2 band headers, status_drop 1
   themisto_ldp_tb: points before any COLUMN: status_drop 1, 3 points counted
   themisto_ldp_tb: points of a column with one held sample: status_drop 1, 4 points counted
   BENCH PASS

Both runs were made on commit 5912515 with an uncommitted working tree, which held the ECO's
patches, ``flow/scripts/eco_source.sh`` and the ECO's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.1 RTL, new bench
     - Release 1.2 (ECO copy)
   * - ``status_drop`` run, seed 11
     - fail, bit set at core cycle 1,186
     - pass, 32,514 core cycles
   * - ``directed``, seeds 9 and 10
     - fail on ``exact_drop``
     - pass
   * - other eight runs
     - pass
     - pass, same core cycles as release 1.1
   * - lines covered
     - not run
     - 99.55% (1,338 of 1,344)
   * - branches covered
     - not run
     - 98.85% (602 of 609)
   * - mutants caught
     - not run
     - 26 of 30, control 19 of 20
   * - ``bench_pairs_per_kcycle``
     - 46.875
     - 46.875

Release 1.1 had 99.6% of lines, 98.9% of branches, 26 of 30 and 19 of 20. The five survivors of
the ECO copy's draw are the same five that the verification guide explains (section Mutant
check), so no test was added for them. No drawn mutant touches the ``status_drop`` wiring, so the
new rule is held by the bench run alone.

The header count check of the new run was seen to fail once on a copy of the cases whose
``full_fov`` meta file gave 457 dropped pairs (``458 dropped pairs counted in the band headers,
the model drops 457``). The generator stops at ``full_fov`` when run with release 1.1's model,
because the case must leave every status bit clear. With the bench built by the verification
guide's Verilator command, the ``status_drop`` run also passed with seeds 11 to 18 from a zero
start, an all-ones start and a random start of the simulator's registers, and the ``directed``
run with seeds 12 to 14. The model checks in ``tests/model/check_model.py`` pass on the patched
model.

Not run here: the gate-level runs, equivalence and every layout check of the ECO, which need the
ECO's synthesis and its patched database, and the bench on a netlist.
