Themisto-LDP implementation flow
================================

The block is synthesized with OpenROAD-flow-scripts and then built by the team's own Tcl stages
in OpenROAD. Each stage is one script under ``flow/scripts`` that reads the database of the stage
before it and saves its own under ``build/flow``. The root ``Makefile`` runs them, and a stage
runs again only when the content of one of its inputs has changed: ``flow/scripts/run_stage.sh``
hashes the scripts, constraints, sources and the stamp of the stage before, and compares the hash
with the stamp of the last good run.

Running the flow
----------------

==================  ===================================================================
Command             What it builds
==================  ===================================================================
``make synth``      memory views, then the netlist ``build/flow/1_synth.v``
``make floorplan``  outline and pins, macros, power grid, scan swap
``make place``      global placement, scan stitch, repair, detailed placement
``make cts``        clock trees, SRAM clock taps, post-tree repair
``make route``      global routing with repair, detailed routing
``make final``      fill, ``6_final.odb``, ``.def``, ``.v`` and ``.gds``
``make eco``        timing ECO on the routed database, ``7_eco.odb`` (see below)
``make views``      from ``7_eco.odb``: GDS, LEF, Liberty and SPEF at each corner, netlist, SDC
``make ci-flow``    ``make place`` and the CI gate on the placed database
``make signoff``    a clean rebuild through the views, ``signoff run --record``, the model
                    comparison, the scan shift, four-state reset and layout target scripts,
                    and the hold report (``make hold-report``)
``make eco-patch``  a functional ECO ``eco/$(ECO)`` on ``7_eco.odb``, ``8_eco.odb`` (see below)
``make model``      the Murphi models in ``formal/``
``make test``       what CI runs (``.ci/run``)
==================  ===================================================================

``NUM_CORES`` (default 8) sets the threads of one run. ``FLOW_DIR`` moves the build to another
folder, and ``VERILOG_FILES`` replaces the sources of ``design.json``.

Memories
--------

``flow/scripts/memory_setup.tcl`` copies the LEF and Liberty of the three shapes in use
(``fakeram7_128x64``, ``fakeram7_64x256`` and ``fakeregfile_64x64``) from the installed kit into
``build/memories``, after checking that both views list the same signal pins with the same
directions. It refuses the withdrawn ``fakeram_256x64`` by name and exits with an error, and it
removes the views of any shape that is no longer listed. The Liberty views are typical only, so
every mode's SDC derates the macros' cell delays by 10% each way. Timing figures that involve
the macros are therefore estimates.

Synthesis
---------

Synthesis maps at the slow corner (``CORNER = WC``) with the LVT, RVT and SLVT libraries, LVT
first, so flops, ties and clock buffers are LVT. Flops are mapped from the LVT library alone.
The stock adder map is left out (``ADDER_MAP_FILE`` empty) and ``SYNTH_ARGS = -noabc``, so that
ABC maps the whole datapath with its delay script. ``DONT_USE_CELLS`` is given on make's command
line, because the platform sets it after the design's settings are read. It adds ``DFFHQx4`` to
the platform's list, since that flop has no scan twin, so every flop is mapped to ``DFFHQN``.
Clock gates are instantiated in the RTL behind ``ldp_clock_gate``, and synthesis adds none.

Scan
----

After the power grid, ``scan_swap.tcl`` replaces each ``DFFHQNxN`` by ``SDFHxN`` of the same
flavour, keeps its name and connections, and joins ``SE`` to ``scan_en``. The ``DFFASRHQNx1``
stages of ``ldp_reset_sync`` and ``ldp_sync_bit`` are not swapped, since no scan flop has an
asynchronous reset, and they are the only flops outside the chains.

After global placement, ``scan_stitch.tcl`` builds eight chains by location. Chain 0 holds every
``clk_ingest`` flop. The ``clk_core`` flops are cut into seven vertical stripes of equal count
for chains 1 to 7. Each chain runs north through the west half of its stripe and back south
through the east half, in rows of 2 um that alternate direction, so both of its ends lie near
the scan pins on the south edge. No chain crosses a clock domain, so none needs a lockup latch,
and since only scan flops are stitched, no chain ends on a synchronizer's first stage.
``build/flow/scan_chains.tcl`` records each chain's flops in shift order.

Note that ``SDFH`` has only the output ``QN`` and that each flop's ``QN`` drives the next flop's
``SI``. Every stage of a chain therefore inverts: a bit shifted in at ``scan_in[k]`` appears at
``scan_out[k]`` inverted once for each flop it has passed, so after a chain of N flops it comes
out inverted if N is odd. The value held by a flop is the complement of what its ``QN`` shows.
A shift test must apply this parity, flop by flop, from the chain record.

The stitch deletes the eight tie cells that held ``scan_out`` low in name order. Until release
1.2 it deleted them in the order of their Tcl handles, which are memory addresses, so the freed
net ids came back in another order to the nets that ``buffer_ports`` creates next, and the
detailed router, which reads nets in id order, gave another route. Given the same global-route
database the router repeats, and name order gave the same stitch database in five of five trial
runs.

The stitch order is only a first order. After the clock trees, ``scan_order.tcl`` orders every
chain again along the tree's leaves: it keeps each chain's flops, groups them by the net on their
clock pin, and orders the groups so that each hop is short and, where there is a choice, goes
from a later to an earlier clocked leaf (1 um of hop counts as much as 1 ps of later capture
clock). A hop inside one leaf net sees almost no skew once clock reconvergence pessimism is
removed, against a median of 9.9 ps across leaves on release 1.2's routed base. The script
rewires only ``SI`` pins, traces every chain again through the netlist, and writes
``build/flow/scan_chains.tcl`` anew. On release 1.2's placed base it cut the tree stage's hold
buffers from 4,875 to 1,781 and lengthened the chains' hops from 28.7 mm to 43.4 mm.

Constraints
-----------

``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc`` hold the two modes. The flow
itself times with ``func.sdc`` and ``scan_en`` left free (``::scan_free``), so that the shift
paths are timed at the functional periods and get their hold repair together with the
functional paths. In the flow ``scan_en`` arrives at the core clock's edge and has four core
periods to settle, with a multicycle path that exists only in the flow: at sign-off ``func``
holds ``scan_en`` at 0, and ``shift`` times it at the 10 ns shift period with 3 ns of input
delay, so sign-off's own timing of that path stands in for the multicycle's proof.

``scan_en`` is timed against ``clk_core`` alone in both files. An arrival on ``clk_ingest`` as
well would set up hold checks from the ingest clock at every core flop, whose slack is the
latency difference of the two trees (about 300 ps), and those paths exist in no mode. In
``shift`` both clocks run at 10 ns in phase, so the ingest flops' checks against ``clk_core``
are the same as their own clock's.

In ``func`` the reset pins and the crossings into the ingest FIFO's synchronizers are bounded to
one core period with ``set_max_delay -ignore_clock_latency 1250`` and have no hold check, and
the read pointer's Gray bits to half a core period (625 ps). In
``shift`` both reset pins are held at 1 by case analysis, because the tester keeps them inactive
through every shift. Timed instead like the functional mode, the reset of the ingest domain
reaches ``in_ready`` through the synchronizers' bypass as a port-to-port path that cannot meet
the shift port budgets. The FIFO words themselves need no exception: the register files' Liberty
has no arc from ``wclk`` to ``rdata_out``, so no timed path crosses the clocks through them.
That crossing lies inside the ``fakeregfile_64x64`` macro, where sign-off's crossing check does
not look, and it is covered by the ingest unit bench and the ``resets_crossing`` run.

Clock trees
-----------

``cts.tcl`` takes the SRAM clock pins off their nets before the trees are built, so that the tree
builder balances the flops alone. It then gives each SRAM clock pin a buffer of its own beside
the pin, and hangs that buffer's input on the net of the free register tree (ahead of every clock
gate) whose arrival brings the SRAM pin nearest to 40 ps ahead of the flops' mean at the fast
corner. Two rounds move a buffer to another net where the measured arrival misses the target by
more than 5 ps. Clock wires are estimated on M5. After the trees, the SDC is read again with
``::clock_tree_built`` set, so that every port budget counts from the mean clock arrival at the
registers, and setup and hold are repaired at the slow and fast corners with a 10 ps hold margin.
The scan chains are ordered along the leaves (see Scan) before that repair.

Three steps keep the clock slew under sign-off's 60 ps at the typical corner. Before the trees,
the ingest reset synchronizer is moved to the centre of the FIFO's write-side flops, since the
placer leaves it by its pin on the south edge, 110 um from every other ingest flop. After the
trees, every register whose clock pin lies more than 40 um from the driver of its branch net is
moved to the nearest tree buffer of that branch, each ingest tree buffer that clocks flops is
moved to the centre of its flops, and every tree buffer whose sinks see more than 45 ps at the
slow corner is sized up, up to three rounds. The first step exists because the tree builder can
leave a register at the far end of a 70 um branch wire, where no driver size brings its slew
under the limit.
An SRAM clock buffer weighs each um of distance to a tree net as 0.3 ps of arrival error.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only. ASAP7's
technology LEF has no antenna rules, so ``repair_antennas`` finds nothing to repair there, and
the step is kept for completeness.

``global_route.tcl`` reads the SDC only after it has estimated parasitics from the global routes,
because the register that the port budgets count from is chosen as the SDC is read. It repairs
hold with a 15 ps margin and times the core clock's input ports (``scan_in[1..7]``,
``out_ready``) 40 ps early for hold. Both margins are measured: on the second flow run, register
paths read up to 9 ps better at this stage than at sign-off, and the worst port path 35 ps better,
since global routing overestimates its long data wire three times (record
``2026-12-23-flow-against-signoff.rst``). The SDC's port budgets are unchanged.

Final database and ECO
----------------------

``final.tcl`` fills every empty site, then writes ``6_final.odb``, its DEF and netlist and the GDS
before it extracts parasitics, because ``extract_parasitics`` drops the router's patches from
the wires of the database in memory. The SPEF is kept for ``eco.tcl``, the stage whose database
sign-off judges and the views are written from.

``eco.tcl`` reads the SPEF at both corners before the SDC, takes the fill out and locks every
placed cell. It moves far registers off clock branch nets as the tree stage does, then runs
``repair_design`` with a 5% margin, setup repair and hold repair with a 5 ps margin on the
extracted parasitics. New and resized cells alone are unlocked, padded by one site on each side
and legalized, so that no untouched neighbour loses the pin access that the first route found.
The wires of every changed net are dropped and routed again. Where the router still stops on a
pin without an access point (DRT-1231), the stage drops that net's wires and routes again, up to
three times. It then fills, writes ``7_eco.odb``, ``.def``, ``.v``, ``.gds`` and ``7_eco.spef``.

After ``final.tcl`` and after ``eco.tcl``, ``flow/scripts/signoff_form.sh`` times the database as
sign-off does: one session for each mode and corner (functional and shift at the slow and fast
corners, functional at the typical corner), the SPEF read before the SDC, ``scan_en`` held at 0 in
the functional mode. Each session writes its paths to ``build/flow/reports`` and one line with
setup, hold, the slowest clock pin and the count of slew violations. On the second run's final
database these lines equal sign-off's figures to 0.1 ps.

The GDS is streamed by KLayout from a copy of the DEF without the router's zero-extension end
points of 9 nm or less (``flow/scripts/trim_def_ends.py``). KLayout applies such a point's
extension of 0 to the whole path's end, so the GDS would lose the 9 nm that the database gives
the segment before it.

Functional ECO
--------------

A late functional change is made on a signed-off layout, without a new synthesis or placement.
The base's RTL, bench, model and cases, the flow scripts and ``make eco`` stay as they are, so
make rebuilds the base's routed database ``build/flow/7_eco.odb`` from the committed files,
offline, in a fresh clone. Each change is a folder under ``eco/``, named by make's ``ECO``, with
its own sign-off configuration ``signoff/themisto_ldp_<ECO>.toml`` that has the same limits, a
``[frozen]`` table and the change's own goals. Release 1.3 carries no functional ECO: release
1.2's ``status_drop`` change is part of its sources, and its patches no longer apply to them.
``eco/resize_example`` holds a one-line patch that swaps one cell's threshold voltage, to show
the stage on a new base; it is not released, and its cell name belongs to the netlist of commit
5c97321.

=================  ===================================================================
File               Contents
=================  ===================================================================
``rtl.patch``      the RTL change, for ``patch -p1`` from the repository's root
``test.patch``     the model, case generator, bench and ``design.json`` changes
``netlist.eco``    the gate-level change on the base's routed netlist
=================  ===================================================================

``make eco-source`` copies ``rtl``, ``tb``, ``model``, ``tests`` and ``design.json`` to
``build/eco/<ECO>/src``, applies the patches there with no fuzz, regenerates the cases from the
patched model, and writes ``build/eco/<ECO>/design.json`` with its paths in the copy.
``make eco-synth`` synthesizes the copy with the base's settings, and sign-off's ``equiv`` check
compares the patched layout with that netlist. ``make eco-patch`` applies ``netlist.eco`` to
``7_eco.odb`` with ``flow/scripts/eco_patch.tcl`` and writes ``8_eco.odb``, its DEF, netlist, GDS
and SPEF under ``build/eco/<ECO>/flow``. A folder with only ``netlist.eco`` changes the layout
and no source.

A patch holds one command a line, and ``#`` starts a comment:

=========================================  ===========================================================
Command                                    Action
=========================================  ===========================================================
``net NAME``                               create a net
``add INSTANCE MASTER``                    create a cell, placed by the stage
``remove INSTANCE [was MASTER]``           delete a cell, and any net left with no pin
``resize INSTANCE MASTER [was MASTER]``    swap a cell's master in place
``connect INSTANCE/PIN NET [was NET]``     move a pin to a net, checking its present net
``disconnect INSTANCE/PIN [was NET]``      take a pin off its net
=========================================  ===========================================================

The stage reads every command and checks every name before it changes the database, and stops
on a name that matches nothing, a pin that is not on the net after ``was``, or a cell whose
master is not the one after ``was``. State ``was`` on every ``remove``, ``resize``, ``connect`` and
``disconnect``, so that a misspelt name that hits another cell stops the stage. A resize that
would overlap a neighbour stops it too, since no base cell may move. The stage then works as follows:

#. It takes out the fill and keeps each cell's name, master, place and orientation. The block is
   routed before it is filled, so the router then sees the rows as it saw them on the first route.
#. It applies the commands and places each new cell at the mean of the cells it joins. Only new
   cells are legalized; every other cell is locked.
#. It drops the wires of every net that the patch touched and writes the design as DEF.
#. ``flow/scripts/eco_route.tcl`` routes those nets in a session of its own (below), the stage
   writes their new wires into the database with ``flow/scripts/wire_codec.tcl``, and the
   router's checker judges them.
#. It puts each fill cell back under its own name, except where a new cell now stands, and fills
   the sites that the patch left free with ``ECO_FILL_`` cells.
#. It writes the database, DEF, netlist and GDS before extraction, then the SPEF, and
   ``flow/scripts/def_net_changes.py`` lists every net whose wiring differs from the base's DEF.

The timing of ``8_eco.odb`` is read in sign-off's form by ``signoff_form.sh``, as after ``eco.tcl``.

The patch's nets are routed with every other net held. ``eco_route.tcl`` reads the patched design
from the DEF, not from the database, and turns every net that has a wire, except the patch's, into
a special net whose shapes (segments, vias and the router's patches) are special wires. Global and
detailed routing (the block's layers and adjustment, the router's default of up to 64 passes, the
flow's thread count) then see those nets as fixed shapes and route only the patch's nets. The
session writes their wires as a list of steps (path, point, via, patch) and ``eco_patch.tcl`` builds
them again in the database, so that every other net keeps its wires, its non-default rule and its
taper exactly. ``wire_codec.tcl`` writes and reads the steps. ``scripts/wire_codec_check.tcl``
writes and reads back every wire of a routed database and compares the DEFs; on release 1.2's
base, all 115,204 routed nets came back byte for byte.

The router does not check corner spacing between its wires and special wires. After each route,
``flow/scripts/eco_check.tcl`` runs the router's checker (``drt::check_drc``) in a fresh session on
the patched database, where every net is an ordinary net again, over the patch's nets and 2 um
around them. Each marker that names a patch net becomes a keep-out for the next route: a ground
wire, in the route's session only, on the marker's layer and 40 nm larger than the marker on every
side. A keep-out cannot move a pin's own access shape, so when a marker comes back between the
same two nets, the other net is routed again with the patch's nets and its keep-outs are dropped.
The router then sees both as ordinary nets and checks their spacing itself. The stage lists each
such net in its log and in ``def_net_changes.py``'s lines as rewired beyond the patch. It routes
at most four times and stops on a marker left after the fourth. The check
runs in a session of its own because ``drt::check_drc`` keeps the design that it read at its first
call: called again in the same session, it reported the first route's wires.

A detailed route of the whole database does not serve, even with only the patch's wires taken
away. Read back from the database, release 1.1's clean route shows 447 router markers over the
whole die, most of them spacing between the clock tree's nets, which carry a non-default rule, and
the M1 and M2 supply rails, and sign-off's deck finds none of them in the GDS. The router rips up
untouched nets around them, and its third pass stopped with DRT-1231 on a pin of an untouched net.
Ended after two passes, it routed without the stop but kept one M3 short on a patch net. The
records ``2026-12-24-status-drop-eco.rst`` and ``2026-12-24-eco-route-held.rst`` give the evidence.

Earlier releases
----------------

Releases 1.1 and 1.2 are built from their own commits, offline, in a clone of this repository:
``git worktree add ../themisto-1.2 ad119ab``, then ``make eco-views`` there for release 1.2 (or
``make views`` at 46867ad for release 1.1). Compare the rebuilt databases with the release's
record, for example with ``scripts/same_build.py``, and its figures with the release's rows in
``runs/signoff.csv``. Such a rebuild is not signed off again, because those commits' testbench
differs from the one that sign-off now locks.

Hand-off views and boundary models
----------------------------------

``make views`` writes the hand-off views of ``7_eco.odb``, which the integration note lists.
``flow/scripts/views.tcl`` writes the constraints of each corner and mode, the SPEF copies, the
abstract, the netlist and the GDS, one session for each corner and mode.

The timing models are measured from flat timing and not written by ``write_timing_model``. That
command gives each output one clock-to-output arc, taken from the latest path, for early and late
paths alike, and leaves every derate out of the arcs. On the third flow run's views every arc that
was compared missed flat timing by more than 5 ps, the earliest ``in_ready`` by 428 ps at the slow
corner (release 1.0). A post-processing step could put the derates back, but not the early arcs,
which the command never measures.

``flow/scripts/boundary_model.tcl`` therefore times the routed database as sign-off does (the
SPEF, then the sign-off form of ``func.sdc`` with its derates, one corner to a session) with every
port delay at 0 against the clock edge at the clock port, no clock uncertainty and no driving
cell, and reads each port's slack on a grid of clock slews, data slews and output loads. A setup
value is the period less the late slack, a hold value the negative early slack, and a
clock-to-output value the arrival at the port, late and early. The clock tree path arcs are the
mean early and late arrival at the registers of each clock. ``flow/scripts/boundary_lib.py``
writes a late and an early library for each corner from the measurements, and
``flow/scripts/boundary_models.sh`` runs the fourteen sessions, four at a time.

Each output load is timed in a session of its own. OpenSTA keeps a net's reduced parasitics once
it has timed the net and does not rebuild them when the port load changes: on the third run's
database, ``set_load`` of 1, 4 and 8 fF on ``out_valid`` after a first timing at the 10 fF of the
constraints left its delay and slew at their 10 fF values, and a load set before the first timing
left later loads about 1 ps off. Reading the SPEF again after each ``set_load`` cured this for
one port but not for a load set on every output. Slews at the input ports are changed within a
session, since a net's reduced parasitics do not depend on them, and the comparison with flat
timing would show it if they did.

``scripts/model_compare.sh`` times every signal port flat and through the models at points
between the grid points, each flat point in a fresh session, and ``make signoff`` runs it after
sign-off. The integration note gives the figures.
