# Themisto-LDP build

SHELL := /bin/bash
FLOW_DIR ?= build/flow
NUM_CORES ?= 8
export FLOW_DIR NUM_CORES

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SOURCES := $(if $(VERILOG_FILES),$(VERILOG_FILES),$(RTL_FILES))
VT_LIST := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)
export VT_LIST

# The platform assigns DONT_USE_CELLS itself, so the flop without a scan twin is barred here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/themisto_ldp/base
ORFS_REPORTS := $(FLOW_DIR)/orfs/reports/asap7/themisto_ldp/base

MEMORY_VIEWS := $(foreach name,fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64,build/memories/lef/$(name).lef build/memories/lib/$(name).lib)
RUN := flow/scripts/run_stage.sh
STAMPS := $(FLOW_DIR)/stamps
OPENROAD := openroad -no_init -no_splash -exit
COMMON := flow/scripts/setup.tcl flow/constraints/func.sdc flow/constraints/shift.sdc

.PHONY: check-files all memories synth floorplan place cts route final eco views model-compare signoff signoff-checks scan model test ci-flow clean-flow \
	eco-source eco-synth eco-patch hold-report reset-paths release-targets lockstep

all: final

# Memory views
memories:
	@$(RUN) memories build/memories/lib/fakeregfile_64x64.lib flow/scripts/memory_setup.tcl -- tclsh flow/scripts/memory_setup.tcl

# Synthesis
synth: memories
	@$(RUN) synth $(FLOW_DIR)/1_synth.v $(MEMORY_VIEWS) design.json $(SOURCES) flow/config.mk flow/constraints/func.sdc \
		flow/scripts/synth_report.tcl -- \
		bash -c '$(ORFS) clean_synth && $(ORFS) synth && cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v && \
		cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt && $(OPENROAD) flow/scripts/synth_report.tcl'
	@cat $(FLOW_DIR)/reports/synth.txt

# Floorplan, macros, power grid and scan swap
floorplan: synth
	@$(RUN) floorplan_outline $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/1_synth.v $(COMMON) flow/scripts/floorplan.tcl -- \
		$(OPENROAD) flow/scripts/floorplan.tcl
	@$(RUN) floorplan_macros $(FLOW_DIR)/2_2_macros.odb $(FLOW_DIR)/2_1_floorplan.odb $(COMMON) flow/scripts/macro_place.tcl -- \
		$(OPENROAD) flow/scripts/macro_place.tcl
	@$(RUN) floorplan_pdn $(FLOW_DIR)/2_3_pdn.odb $(FLOW_DIR)/2_2_macros.odb $(COMMON) flow/scripts/pdn.tcl -- \
		$(OPENROAD) flow/scripts/pdn.tcl
	@$(RUN) floorplan_scan $(FLOW_DIR)/2_4_scan.odb $(FLOW_DIR)/2_3_pdn.odb $(COMMON) flow/scripts/scan_swap.tcl -- \
		$(OPENROAD) flow/scripts/scan_swap.tcl

# Placement
place: floorplan
	@$(RUN) place_global $(FLOW_DIR)/3_1_global_place.odb $(FLOW_DIR)/2_4_scan.odb $(FLOW_DIR)/regions.tcl $(COMMON) flow/scripts/global_place.tcl -- \
		$(OPENROAD) flow/scripts/global_place.tcl
	@$(RUN) place_stitch $(FLOW_DIR)/3_2_scan.odb $(FLOW_DIR)/3_1_global_place.odb $(COMMON) flow/scripts/scan_stitch.tcl -- \
		$(OPENROAD) flow/scripts/scan_stitch.tcl
	@$(RUN) place_repair $(FLOW_DIR)/3_3_repair.odb $(FLOW_DIR)/3_2_scan.odb $(COMMON) flow/scripts/repair_design.tcl -- \
		$(OPENROAD) flow/scripts/repair_design.tcl
	@$(RUN) place_detail $(FLOW_DIR)/3_4_place.odb $(FLOW_DIR)/3_3_repair.odb $(FLOW_DIR)/regions.tcl $(COMMON) flow/scripts/detail_place.tcl -- \
		$(OPENROAD) flow/scripts/detail_place.tcl

# Clock tree
cts: place
	@$(RUN) cts $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/3_4_place.odb $(COMMON) flow/scripts/cts.tcl flow/scripts/scan_order.tcl -- \
		$(OPENROAD) flow/scripts/cts.tcl

# Routing
route: cts
	@$(RUN) route_global $(FLOW_DIR)/5_1_global_route.odb $(FLOW_DIR)/4_cts.odb $(COMMON) flow/scripts/global_route.tcl -- \
		$(OPENROAD) flow/scripts/global_route.tcl
	@$(RUN) route_detail $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_1_global_route.odb $(COMMON) flow/scripts/detail_route.tcl -- \
		$(OPENROAD) flow/scripts/detail_route.tcl

# Fill and final database, timed in sign-off's form
REPORTS := flow/scripts/signoff_form.sh flow/scripts/signoff_form.tcl
final: route
	@$(RUN) final $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/5_2_route.odb $(COMMON) flow/scripts/final.tcl flow/scripts/trim_def_ends.py \
		$(REPORTS) -- bash -c '$(OPENROAD) flow/scripts/final.tcl && flow/scripts/signoff_form.sh 6_final'
	@cat $(FLOW_DIR)/reports/6_final_signoff_form.txt

# Scripted ECO on the routed database, the one that sign-off judges
eco: final
	@$(RUN) eco $(FLOW_DIR)/7_eco.gds $(FLOW_DIR)/6_final.odb $(COMMON) flow/scripts/eco.tcl flow/scripts/trim_def_ends.py \
		$(REPORTS) -- bash -c '$(OPENROAD) flow/scripts/eco.tcl && flow/scripts/signoff_form.sh 7_eco'
	@cat $(FLOW_DIR)/reports/7_eco_signoff_form.txt

# Hand-off views, one session for each corner and mode
VIEW_INPUTS := $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.spef $(COMMON) flow/scripts/views.tcl
MODEL_INPUTS := $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.spef $(COMMON) flow/scripts/boundary_model.tcl flow/scripts/boundary_lib.py \
	flow/scripts/boundary_models.sh
views: eco
	@$(RUN) views_slow $(FLOW_DIR)/views/themisto_ldp_func_slow.sdc $(VIEW_INPUTS) -- \
		env VIEW_CORNER=slow VIEW_DB=7_eco.odb $(OPENROAD) flow/scripts/views.tcl
	@$(RUN) views_fast $(FLOW_DIR)/views/themisto_ldp_func_fast.sdc $(VIEW_INPUTS) -- \
		env VIEW_CORNER=fast VIEW_DB=7_eco.odb $(OPENROAD) flow/scripts/views.tcl
	@$(RUN) views_shift_slow $(FLOW_DIR)/views/themisto_ldp_shift_slow.sdc $(VIEW_INPUTS) -- \
		env VIEW_CORNER=slow VIEW_MODE=shift VIEW_DB=7_eco.odb $(OPENROAD) flow/scripts/views.tcl
	@$(RUN) views_shift_fast $(FLOW_DIR)/views/themisto_ldp_shift_fast.sdc $(VIEW_INPUTS) -- \
		env VIEW_CORNER=fast VIEW_MODE=shift VIEW_DB=7_eco.odb $(OPENROAD) flow/scripts/views.tcl
	@$(RUN) views_model $(FLOW_DIR)/views/themisto_ldp_fast_early.lib $(MODEL_INPUTS) -- \
		flow/scripts/boundary_models.sh

# Boundary models against flat timing of the signed-off database
model-compare: views
	VIEW_DB=7_eco.odb scripts/model_compare.sh

# Functional ECO on the routed base. The patches in eco/ECO are applied to a copy of the sources, the
# copy is synthesised again for sign-off's equivalence check, and the gate-level patch is applied to
# 7_eco.odb. The base's own stages stay as they are.
ECO ?= none
ECO_DIR := build/eco/$(ECO)
ECO_FLOW := $(ECO_DIR)/flow
FROZEN_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv model/*.py tests/cases/*)
ECO_PATCHES := $(wildcard eco/$(ECO)/*.patch)

eco-source:
	@test -f eco/$(ECO)/netlist.eco || { echo "eco-source: no eco/$(ECO)/netlist.eco (set ECO)"; exit 1; }
	@FLOW_DIR=$(ECO_FLOW) $(RUN) eco_source $(ECO_DIR)/design.json $(FROZEN_SOURCES) $(ECO_PATCHES) flow/scripts/eco_source.sh -- \
		flow/scripts/eco_source.sh $(ECO)

eco-synth: eco-source memories
	@$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) \
		VERILOG_FILES="$$(python3 -c "import json; print(' '.join('$(CURDIR)/' + name for name in json.load(open('$(ECO_DIR)/design.json'))['files']))")"

eco-patch: eco eco-synth
	@FLOW_DIR=$(ECO_FLOW) $(RUN) eco_patch $(ECO_FLOW)/8_eco.gds $(FLOW_DIR)/7_eco.odb eco/$(ECO)/netlist.eco $(COMMON) \
		flow/scripts/eco_patch.tcl flow/scripts/eco_route.tcl flow/scripts/eco_check.tcl flow/scripts/wire_codec.tcl flow/scripts/def_net_changes.py \
		flow/scripts/trim_def_ends.py $(REPORTS) -- \
		bash -c 'mkdir -p $(ECO_FLOW)/reports && ECO_BASE=$(FLOW_DIR)/7_eco.odb ECO_PATCH=eco/$(ECO)/netlist.eco FLOW_DIR=$(ECO_FLOW) \
		/usr/bin/time -v -o $(ECO_FLOW)/reports/eco_patch_time.txt $(OPENROAD) flow/scripts/eco_patch.tcl && \
		FLOW_DIR=$(ECO_FLOW) flow/scripts/signoff_form.sh 8_eco'
	@cat $(ECO_FLOW)/reports/8_eco_signoff_form.txt

# Synthesis through placement, held to the constraints, the macros and the supplies
ci-flow: place
	CI_STAGE=3_4_place.odb $(OPENROAD) flow/scripts/ci_checks.tcl

# Scan shift through every chain of the signed-off netlist
scan:
	NETLIST=$(FLOW_DIR)/7_eco.v CHAINS=$(FLOW_DIR)/scan_chains.tcl scripts/scan_shift.sh

# Full rebuild and sign-off. Detailed routing peaks near 40 GB, so nothing else runs beside it.
SIGNOFF_OUT ?= build/signoff
signoff:
	rm -rf $(FLOW_DIR) build/eco $(SIGNOFF_OUT)
	$(MAKE) signoff-checks

# Sign-off of the build as it stands, after every stage whose inputs changed has run again, then the
# project's own scripts and the release targets
signoff-checks: views
	rm -rf $(SIGNOFF_OUT)
	@status=0; \
	signoff run signoff/themisto_ldp.toml -j 7 --record --out $(SIGNOFF_OUT) || status=1; \
	VIEW_DB=7_eco.odb scripts/model_compare.sh || status=1; \
	NETLIST=$(FLOW_DIR)/7_eco.v CHAINS=$(FLOW_DIR)/scan_chains.tcl scripts/scan_shift.sh || status=1; \
	scripts/fourstate_reset.sh || status=1; \
	TARGET_DB=7_eco.odb $(OPENROAD) scripts/layout_targets.tcl || status=1; \
	$(MAKE) --no-print-directory reset-paths || status=1; \
	$(MAKE) --no-print-directory hold-report || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	exit $$status

# The bench on the RTL and the signed-off netlist side by side, every output compared at every clock
# edge, in place of sign-off's rtl check (tb/pending)
lockstep:
	NETLIST=$(FLOW_DIR)/7_eco.v bash tb/lockstep/lockstep_run.sh

# Each reset pin's path to in_ready, which sign-off leaves untimed, at both corners
reset-paths:
	@mkdir -p $(FLOW_DIR)/reports; status=0; \
	for corner in slow fast; do \
		VIEW_CORNER=$$corner $(OPENROAD) scripts/reset_in_ready.tcl > $(FLOW_DIR)/reports/reset_in_ready_$$corner.txt 2>&1 || status=1; \
		grep -h "^reset_in_ready" $(FLOW_DIR)/reports/reset_in_ready_$$corner.txt || status=1; \
	done; \
	exit $$status

# Hold-repair cells by stage and endpoint class, with the flow-against-sign-off gap of each class
hold-report:
	@mkdir -p $(FLOW_DIR)/reports; status=0; \
	HOLD_GAP=1 $(OPENROAD) scripts/hold_report.tcl > $(FLOW_DIR)/reports/hold_report.txt 2>&1 || status=1; \
	cat $(FLOW_DIR)/reports/hold_report.txt; \
	exit $$status

# Release 1.3's floorplan targets (lane placement, hold cells, power, area, wire) against a sign-off
# record. They were set for the lane-column floorplan, which the flow no longer draws; run at 5c97321.
release-targets: hold-report
	@status=0; \
	openroad -python -exit scripts/lane_report.py $(FLOW_DIR)/7_eco.odb --json $(FLOW_DIR)/reports/lanes.json || status=1; \
	python3 scripts/release_targets.py $(SIGNOFF_OUT)/report.json --lanes $(FLOW_DIR)/reports/lanes.json \
		--hold-cells-file $(FLOW_DIR)/reports/hold_cells.txt --pending tb/pending || status=1; \
	exit $$status

# Every RTL source must stand in design.json, packages first
RTL_DIR ?= rtl
check-files:
	@python3 -c "import glob, json, sys; \
	listed = json.load(open('design.json'))['files']; \
	found = sorted(glob.glob('$(RTL_DIR)/*.sv')); \
	names = [f.split('/')[-1] for f in listed]; \
	missing = [f for f in found if f.split('/')[-1] not in names]; \
	late = [f for f in listed if f.endswith('_pkg.sv') and listed.index(f) >= len([g for g in listed if g.endswith('_pkg.sv')])]; \
	print('design.json: %d files, %d RTL sources in $(RTL_DIR)' % (len(listed), len(found))); \
	[print('not in design.json: ' + f) for f in missing]; \
	[print('package after a module: ' + f) for f in late]; \
	sys.exit(1 if missing or late else 0)"

model:
	$(MAKE) -C formal

test:
	bash .ci/run

clean-flow:
	rm -rf $(FLOW_DIR)
