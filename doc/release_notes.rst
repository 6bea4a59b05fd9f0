Themisto-LDP release notes
==========================

Release 1.0
-----------

Release 1.0 is the lidar deskew and camera projection block at full size (``LANES`` = 3, 22 SRAM
macros, 115,100 placed cells on a 257.58 x 171.72 um die), signed off on ASAP7 at 800 MHz core
and 400 MHz ingest. Its figures come from one ``make signoff NUM_CORES=8`` from an empty build at
commit dd4e224 (record ``runs/2026-12-23-third-signoff.rst``). That build's ``signoff run
--record`` gave SIGNOFF PASS with 28 checks passed, and ``signoff run --release`` on the same
build gave SIGNOFF PASS with 29 checks passed, its figures equal to the record in 20 of 20
items. The figures are in ``runs/signoff.csv``, and the README's targets table
was checked against that run's report. The release commit is the one that adds these notes.

Contents
~~~~~~~~

* RTL (frozen), the testbench, the reference model and the cases, the Murphi model of the
  depth-test loop.
* The flow from synthesis to the ECO stage's ``7_eco.odb`` and its GDS, with the sign-off form of
  the timing after the final and ECO stages.
* Hand-off views written by ``make views`` from ``7_eco.odb``: GDS, abstract LEF, routed netlist,
  Liberty models and SPEF at the slow and fast corners, and the functional and shift SDC of each
  corner (see the integration note).
* The integration note, the specification, the interface, floorplan, flow and verification
  guides and the design review table.

Main figures
~~~~~~~~~~~~

==================================  =====================================================
Figure                              Value (third sign-off run)
==================================  =====================================================
setup, func, SS                     +4.3 ps
hold, SS / TT / FF                  +20.9 / +13.5 / +7.0 ps
clock pin slew, TT                  50.8 ps (limit 60)
static IR drop, VDD / VSS           1.60% / 1.80%
throughput, RTL and routed          46.875 pairs per 1,000 cycles
depth-test loop, RTL and routed     4 cycles
coverage, lines / branches          99.6% / 98.9%
mutants, all / control              26 of 30 / 19 of 20
==================================  =====================================================

Open items
~~~~~~~~~~

* The ECO stage had nothing to repair in this release. On the previous run's database, an ECO
  that had to route again stopped with DRT-1231, and its cause was not found.
* The timing models differ from flat timing by more than 5 ps on every compared arc, because
  ``write_timing_model`` leaves out the derates and gives one clock-to-output arc for early and
  late paths. The integration note says how to time the boundary.
* The SRAM views are typical only, so paths and power through the macros are estimates.
* CI takes about 31 minutes against its 20-minute aim.
* The DRC check samples 94 of 468 windows, and the scan shift run is zero-delay and two-state.
