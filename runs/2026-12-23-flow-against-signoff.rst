Flow timing against sign-off on the second run's database
=========================================================

The second flow run's ``6_final.odb`` (commit 61acb13, record ``2026-12-23-second-signoff.rst``)
was timed again with the flow's own sessions and compared with that sign-off run, class by class,
to find why the flow closed paths that sign-off then failed. Every figure below is from that one
database.

Flow against sign-off
---------------------

The final stage had extracted parasitics in its session and reported at once. The extraction
annotates one corner of the session only, so the other corner was timed without wires. The new
``flow/scripts/signoff_form.sh`` times each mode and corner in a session of its own, reads the
stage's SPEF before the constraints, and reads the constraints in sign-off's form (``scan_en`` held
at 0 in the functional mode). The flow's SPEF and sign-off's are the same extraction: the two files
differ only in their date line.

=====================  ===================  =======================  ==========
Class                  Final stage, before  ``signoff_form.sh``      Sign-off
=====================  ===================  =======================  ==========
setup, func SS         +245.7 ps            +8.5 ps                  +8.5 ps
hold, SS               -24.3 ps             -11.7 ps                 -11.7 ps
hold, TT               not timed            -7.7 ps                  -7.7 ps
hold, FF               not timed            -9.2 ps                  -9.2 ps
clock pin slew, TT     not timed            81.0 ps                  81 ps
slew violations, FF    not timed            17                       17
=====================  ===================  =======================  ==========

The ECO stage had read the same SPEF at both corners and reported hold at -2.9 ps. Its session
read the constraints before the parasitics, so the register that the port budgets count from
(``at_mean_arrival``) was chosen on unannotated arrivals. Read in the other order, the same session
reports -11.8 ps, and the ECO's hold repair then finds 80 endpoints where it had found 68.

Hold at the scan inputs
-----------------------

The route stage repaired hold at a 5 ps margin on global-route parasitics. The six endpoints that
sign-off failed read as follows there, with the constraints read after the estimate as the stage
now does:

============================================  ===========  ===========  ===========
Endpoint (``SI`` pin), fast corner            Route stage  Sign-off     Difference
============================================  ===========  ===========  ===========
``g_lane[2].u_lane.u_add.s2_larger[5]``       +25.9 ps     -9.2 ps      35.1 ps
``g_lane[2].u_lane.u_mul.s1_carry[4]``        +2.9 ps      -9.0 ps      11.9 ps
``g_depth[2].u_depth.merge_read[50]``         +5.9 ps      -2.9 ps      8.8 ps
``g_depth[2].u_depth.merge_read[58]``         +6.1 ps      -2.7 ps      8.8 ps
``g_depth[3].u_depth.merge_upper[24]``        +5.6 ps      -2.0 ps      7.6 ps
``g_depth[2].u_depth.write_word[19]``         +5.2 ps      -0.3 ps      5.5 ps
============================================  ===========  ===========  ===========

With the constraints read before the estimate, as the stage did, the first endpoint read +47.2 ps
(a difference of 56 ps), because the reference register was chosen without parasitics. On the
worst path the two clocks move alike after routing (reference 254.7 to 236.1 ps, capture 280.5 to
261.3 ps at FF), and the difference is in the data wire from ``scan_in[7]``'s port buffer to the
lane 2 register, estimated at 37.2 ps and extracted at 11.8 ps:

.. code-block:: text

   route stage   20.67  297.57 v input9988/Y (BUFx4_ASAP7_75t_L)
                 37.22  334.79 v g_lane[2].u_lane.u_add.s2_larger[5]$_DFF_P_/SI
   sign-off       0.0165  0.2532 v input9988/Y (BUFx4_ASAP7_75t_L)
                  0.0118  0.2650 v g_lane[2].u_lane.u_add.s2_larger[5]$_DFF_P_/SI

The route stage now reads the constraints after its estimate, repairs hold at a 15 ps margin (the
register paths' 9 ps plus the 4 to 6 ps that a block loses at the top), and times the core clock's
input ports 40 ps early for hold (the 35 ps of the worst port path plus 5). The port budgets in the
SDC are unchanged. The ECO stage repairs what is left on the extracted parasitics.

Clock pin slew
--------------

``u_pose_history.address_a[2]`` was one of five loads of ``clknet_6_46__leaf_clk_core_regs``, a
branch net whose ``BUFx16f`` driver stands at (176.8, 78.6) um while the other loads, three leaf
buffers, stand at y = 152 to 155 um. The register sat at the far end of a 70 um branch wire and saw
81 ps at TT. The leaf buffers' inputs see 82 to 83 ps too, but the limit applies to register clock
pins. Sizing cannot help, since the driver is already the largest buffer. The tree stage now moves
every register whose clock pin lies more than 40 um from its branch driver to the nearest tree
buffer of that branch (``hang_far_sinks_on_leaves`` in ``flow/scripts/setup.tcl``). On this tree
that moves two registers: ``address_a[2]`` to ``clknet_leaf_380_clk_core_regs`` 3 um away, and
``g_depth[0].u_depth.merge_upper[0]``. The ECO stage runs the same step as a fallback.

Slew at the fast corner
-----------------------

Every corner's Liberty sets a 320 ps limit. The 17 pins are loads of one net, the 86-load output of
``place9836`` (``BUFx10``), whose far branch to ``place9835`` carries 103 to 109 ps of wire delay.
The far-end slew is set by the wire, and it rises with the receivers' input capacitance, which is
larger at FF: 315.4 ps at SS, 314.5 ps at TT and 328.0 ps at FF at ``place9835/A`` (sign-off). The route stage's
repair had seen the net on global-route parasitics only. The ECO stage now runs ``repair_design``
on the extracted parasitics with both corners loaded, which buffers that net.

Result
------

The third flow run used these changes (record ``2026-12-23-third-signoff.rst``). Sign-off read
hold at +20.9 ps at SS and +7.0 ps at FF, the slowest clock pin at 50.8 ps at TT and no slew over
0.32 ns, and the flow's ``signoff_form.sh`` lines on that database equal sign-off's slack figures
to 0.1 ps. The route stage placed 2,774 hold buffers where it had placed 143.
