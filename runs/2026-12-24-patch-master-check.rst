Patch check of a cell's present master
======================================

The ECO stage checked a pin's present net where a ``connect`` or ``disconnect`` stated it after
``was``, but ``remove`` and ``resize`` named only the cell. A misspelt copy of the release 1.2
patch that removed ``_172643_`` in place of ``_172634_`` had removed that other cell, a NOR2,
without complaint (record "status_drop ECO on the routed database", section Stops on a bad patch).
Since commit c6e7e95 both commands can state the cell's master after ``was``, and the stage stops
when the cell has another master. The status_drop patch now reads:

.. code-block:: text

   connect _172633_/C _001160_ was net9044
   connect _172635_/B _034146_ was _034147_
   remove _172634_ was AND4x1_ASAP7_75t_R

Bad patches
-----------

Each bad copy differs from the patch in its last line. Each was applied to ``7_eco.odb`` of the
release 1.2 base build with ``flow/scripts/eco_patch.tcl`` and ended with status 1 before the
database changed:

.. code-block:: text

   eco_patch: line 21: _172643_ has master NOR2x1_ASAP7_75t_R (remove _172643_ was AND4x1_ASAP7_75t_R)
   eco_patch: line 21: _172634_ has master AND4x1_ASAP7_75t_R (resize _172634_ AND4x2_ASAP7_75t_R was AND4x1_ASAP7_75t_L)
   eco_patch: line 21: remove takes one instance and may state its master after 'was' (remove _172634_ AND4x1_ASAP7_75t_R)

A patch of the single line ``resize _172634_ AND4x2_ASAP7_75t_R was AND4x1_ASAP7_75t_R`` passed
the reading (``eco_patch: 1 commands read``). That run was then stopped, so it applied nothing.

The stage on the new patch
--------------------------

``make eco-patch NUM_CORES=8`` at c6e7e95, in the clone that holds the release 1.2 base, skipped
every base stage and ran the stage on the new patch in 8 min 21 s at 9.7 GB, beside a placement
run of another build. The log showed the same route as before: four M3 corner-spacing markers
after the first route and none after the second. ``scripts/same_build.py`` found ``8_eco.odb``,
``.def``, ``.v`` and ``.gds`` equal byte for byte to those of commit 4b29f21, and the SPEF equal
apart from its date line.
