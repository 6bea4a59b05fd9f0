Bench on the RTL as Yosys reads it
==================================

The mutant check simulates the RTL after Yosys (``read_slang``) has read it and written it back.
With no mutant on, the workload run failed on that form while it passed on the RTL itself.

.. code-block:: text

   BENCH ERROR at 3164.375 ns, core cycle 2531: workload: output beat 0 (band 0, beat 0)
   expected 0 00000000000000000000000000200007, got 0 000000000000000000000016000a0007

Ten of 32 pairs of the first band were dropped. Running the lane alone in both forms, side by side,
showed that contexts 1 and 2 kept zero band geometry. A write with a variable base,
``context_u0[16 * count +: 16] <= ...``, came back from ``write_verilog`` as a select with a
negative base wider than its operand, ``d[$signed(-16 * count) +: 48]``, which Verilator reads as
zero. The synthesized gates were not affected. ``ldp_depth_merge`` had the same form and wrote
zero into lanes 1 to 3 of a word.

Both writes now use constant part-selects (commits 8906e19 and 0f0217a). The whole bench then
passes on the Yosys form, and the mutant check can run: 26 of 30 mutants over all modules and 19
of 20 in control logic were caught after the testbench gained the cases that its first survivors
asked for.
