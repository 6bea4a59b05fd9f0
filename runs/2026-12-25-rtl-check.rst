Sign-off's rtl check on release 1.3
===================================

Release 1.3's sign-off run failed ``rtl`` alone (record "Release 1.3 build"): 5,463 registers'
next states and the read enables of the two ingest register files differed from the RTL, while
``equiv`` and ``gatesim`` passed on the same netlists. This record finds what makes the check
fail. The comparison was run on synthesized netlists of several RTL variants, each linked into a
database with no placement, so that one variant took about 13 minutes: synthesis by ``make synth
NUM_CORES=8`` in a clone of 445eff1 with the variant's change, ``read_verilog`` and
``link_design`` in OpenROAD, and ``signoff run --only rtl`` on a copy of the configuration whose
``odb`` names that database. Sign-off 1.6d and Yosys 0.69 ran every variant.

Result
------

Of the variants below, the check passed on release 1.2's sources and on release 1.3's with the
``in_ready`` repair taken out, and failed on every variant with a further term gating
``in_ready``. The term may come from the core reset, from the ingest reset, from a synchronizer on
either, or from ``in_valid``, which is no reset at all. The failing points are spread over units
that none of these changes touches: the lanes, the pose interpolator, the transform's per-camera
tables and the decoder's point queue. Later variants (section Variants without a new term) show
that no new term is needed: a reset synchronizer whose output drives nothing also makes the check
fail, on the RTL side alone.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``in_ready``
     - FIFO pointers
     - rtl registers
     - rtl macros
   * - release 1.2 sources (ad119ab)
     - own term
     - as written
     - pass
     - pass
   * - 1.3 with the ingest repair taken out
     - own term
     - as written
     - pass
     - pass
   * - the same, ABC clock period 1,249 ps in place of 1,250
     - own term
     - as written
     - pass
     - pass
   * - 1.3 as released (445eff1)
     - & ``u_core_reset_ingest``
     - as written
     - 6,218 of 16,699 differ
     - 2 differ
   * - 1.3 with the ``status_drop`` fold taken out
     - & ``u_core_reset_ingest``
     - as written
     - 6,247 differ
     - 2 differ
   * - 1.3, write enable from ``in_ready``
     - & ``u_core_reset_ingest``
     - as written
     - 6,250 differ
     - 2 differ
   * - 1.3, synthesis without FSM recoding
     - & ``u_core_reset_ingest``
     - as written
     - 1,695 differ
     - 2 differ
   * - 1.3
     - & ``u_core_reset_ingest``
     - top bit from Gray
     - 6,294 differ
     - pass
   * - 1.3, synthesis without FSM recoding
     - & ``u_core_reset_ingest``
     - top bit from Gray
     - 2,342 differ
     - pass
   * - 1.3, synchronizer fed by ``rst_core``
     - & ``u_core_reset_ingest``
     - top bit from Gray
     - 6,244 differ
     - pass
   * - 1.3, ``ready`` register also closed by the gate
     - & ``u_core_reset_ingest``
     - top bit from Gray
     - 6,243 differ
     - pass
   * - 1.3, gate from the core domain's synchronizer
     - & ``~rst_core``
     - top bit from Gray
     - 6,488 differ
     - pass
   * - 1.3, gate taken straight from the pin
     - & ``rst_core_n``
     - as written
     - 6,108 differ
     - 2 differ
   * - repair taken out, second ingest reset synchronizer added
     - & ``u_ingest_reset_again``
     - as written
     - 6,537 differ
     - 2 differ
   * - repair taken out, gate from the ingest pin
     - & ``rst_ingest_n``
     - as written
     - 5,927 differ
     - 2 differ
   * - repair taken out, gate from ``in_valid``
     - & ``in_valid``
     - as written
     - 6,470 differ
     - 2 differ
   * - 1.3, write side reset by either synchronizer, its own ``in_ready`` expression
     - & ``~(rst_ingest | rst_core_ingest)``
     - as written
     - 5,512 differ
     - 2 differ

Two further comparisons used the RTL with the repair taken out (the second row, which passes with
its own synthesis) against release 1.3's netlists. Its registers have the same next-state
functions as release 1.3's RTL, because the repair changes only the ``in_ready`` output and adds
the two flops of ``u_core_reset_ingest``, which drive nothing else. Against release 1.3's
synthesized netlist the check reported ``in_ready`` different, as it must, and 6,286 registers
different. Against the routed netlist it reported 6,254. Naming ``rst_ingest_n`` as the main reset
in ``design.json`` changed nothing (6,218 differ).

The read enables are a separate, smaller effect. Synthesis merges the top bit of each FIFO pointer
with the top bit of its Gray copy, since both take the same next value, and the check finds no
partner for the RTL's ``write_pointer[6]`` and ``read_pointer[6]`` when it fails. With the top bit
taken from the Gray register in the RTL (``top bit from Gray`` above) the macro item passed in every
variant tried. That rewrite is not in the sources, because it does not make the check pass.

Variants without a new term
---------------------------

Three more variants were synthesized and checked on 2026-12-26 in the same way, in clones of
82ab8a0 (whose RTL is 445eff1's), and two comparisons crossed their RTL and netlists. The check
ran with ``-j 4``, 554 to 621 s each.

.. list-table::
   :header-rows: 1

   * - RTL
     - Netlist
     - rtl registers
     - rtl macros
   * - A: 1.3 with ``in_ready`` the write side's own term, the third synchronizer kept and unused
     - A's
     - 5,640 of 16,682 differ
     - 2 differ
   * - B: 1.3 with the repair taken out (ingest and top files of 8a61309)
     - B's
     - pass
     - pass
   * - C: B with the third synchronizer added, its output driving nothing
     - C's
     - 6,298 of 16,504 differ
     - 2 differ
   * - B
     - C's
     - 6,298 of 16,504 differ
     - 2 differ
   * - C
     - B's
     - 6,104 of 16,697 differ
     - 2 differ

B repeats the second row of the table above and passes again. B's and C's RTL have the same
registers with the same next-state functions and the same outputs; C's adds two flops that drive
nothing, and synthesis removes them. Against B's netlist, which passes with B's RTL, C's RTL fails
on 6,104 registers. Against C's netlist, whose synthesis was perturbed by the added instance, B's
RTL fails as well. The passing run notes no register without a partner; each failing run notes
between 303 and 500 registers of the netlist and 366 to 563 of the RTL without one, among them
the transform's ``sector_first`` and ``sector_last`` tables.

Reading
-------

If the failures were real, release 1.3's netlist would compute thousands of lane and interpolator
registers differently from the RTL that the unchanged lanes were synthesized from, and the
``gatesim`` runs of all 11 bench tests on that netlist, from four start states each, would not
match the reference model bit for bit. They do. The check's verdict therefore depends on the
structure of the RTL and of the netlist and not on the design's function: against one netlist, an
unused synchronizer in the RTL turns a pass into 6,104 failing registers. It cannot judge this
design, which must close ``in_ready`` within the cycle in which a reset pin falls. Its two items
are listed in ``tb/pending`` with reasons that start with "tool:", and the lockstep bench
(``tb/lockstep``) stands in for it.

Stand-in
--------

``make lockstep`` (commit 4186b18) runs the bench on the RTL and a netlist side by side and
compares every output but ``scan_out`` at every falling clock edge after both resets. On release
1.3's ``7_eco.v`` and ``1_synth.v`` all 12 runs passed, 11 from ``design.json`` and
``resets_core_sweep``:

.. code-block:: text

   LOCKSTEP PASS: 42177 edges compared (clk_core 28118, clk_ingest 14059) from 21.250 ns, 0 mismatches on 0 edges, test_mode high on 0, scan_en high on 0

``make lockstep`` at 6a4ac9e in the clone that holds the release build gave the same 12 passes
(``lockstep_run: 12 passed, 0 failed, netlist build/flow/7_eco.v, damage 0, 434 s``).
Between 16,616 (``flush``) and 93,910 (``resets_phase``) edges were compared in a run. With the
AND3 that forms ``in_ready`` made an OR3 in the netlist copy (``DAMAGE=1``) every run failed, with
198 to 1,263 mismatches. The lockstep bench sees only what reaches an output under the bench's
stimulus, so it is weaker than the proof that it stands in for.

Sign-off with the tool rows
---------------------------

With both items in ``tb/pending``, ``signoff run signoff/themisto_ldp.toml -j 7 --record`` at
6a4ac9e on the release build took 34 minutes. Every other check passed with the figures of the
release build record. ``signoff run --release`` beside it failed on ``rtl`` alone, because a
release allows no open item. Its record check compared with the figures that the ``--record``
run had just written to ``signoff.csv``, so its pass says nothing. Against release 1.2's figures
``excepted_endpoints`` (84 against 76) would have been out of bounds.

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 2026 s
   PASS  gatesim      22 of 22 items passed, 1536 s
   PASS  mutants      2 of 2 items passed, 1994 s
   SIGNOFF OPEN themisto_ldp (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

   SIGNOFF FAIL themisto_ldp (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Retried
-------

On 2026-12-26 ``signoff run signoff/themisto_ldp.toml -j 4 --only rtl`` ran again on the routed
database of the release build, with the same sign-off 1.6d, and gave the same verdict in 596 s:
5,463 of 16,693 registers and the two read enables differ, and both items stay open under their
tool rows.

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 596 s
           note: 366 registers of the RTL have no partner: g_lane[2].u_lane.u_mul.s1_exponent[2][0], ...
           note: 303 registers of the final netlist have no partner: _188257_, _188258_, ...

Its ``points.txt`` holds 2,824 registers that differ, 2,639 without a proved partner and 2 left
undecided. The registers without a proved partner include the ingest read side's
(``read_pointer``, ``read_gray``, ``inflight``), the decoder's point queue, the transform's pair
FIFO and tables, the interpolator's stored values and lane registers; those that differ are
mostly lane registers. Of the registers without any partner, 224 of the RTL's and 224 of the
netlist's are the transform's per-camera ``sector_first`` and ``sector_last`` tables: the RTL
reading names them as eight words of 16 bits and the netlist as two words of 64 bits, so only
the first 16 bits of each word share a name. The interpolator's ``head`` and ``add_tag`` tables
differ in their names in the same way. Whether this naming plays any part in the failure was not
tested.

Not run
-------

The check's own folder (``points.txt``) was read for each run, but its scripts were not, so the
mechanism behind the failure is not known. No variant was laid out.
