# ============================================================================
# Makefile   Flow, checks and sign-off of ouzel_stch
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN   := ouzel_stch
BUILD    := build/$(DESIGN)
BLOCK    := flow/$(DESIGN)
LOGS     := $(BUILD)/logs
REPORTS  := $(BUILD)/reports
# Yosys and OpenROAD order some objects by their address, so a stage
# repeats exactly only with address randomization turned off.
NO_ASLR  := $(shell setarch -R true > /dev/null 2>&1 && echo setarch -R)
OPENROAD := $(NO_ASLR) openroad -no_init -exit
export BUILD_DIR := $(BUILD)
# SIGNOFF_CORES pins the cores that the sign-off command uses, so that it can
# run beside a flow stage without taking the machine
SIGNOFF_CORES ?=
SIGNOFF  := signoff run signoff/$(DESIGN).toml $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the content of a file it reads changes. Each
# stage keeps the hashes of its inputs, rewritten only when they differ.
# the integration wrapper is not part of the block
RTL        := $(filter-out rtl/ouzel_top.sv,$(wildcard rtl/*.sv))
FLOW_LIB   := $(wildcard flow/lib/*.tcl)
SETUP      := $(BLOCK)/setup.tcl
SDC        := constraints/func.sdc constraints/shift.sdc
SCAN       := flow/scan/swap.tcl flow/scan/stitch.tcl

SYNTH_IN     := design.json $(RTL) $(SETUP) $(BLOCK)/synth.tcl flow/scripts/synth_staged.sh
FLOORPLAN_IN := $(BUILD)/synth.v $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/floorplan.tcl $(BLOCK)/pdn.tcl
PLACE_IN     := $(BUILD)/2_floorplan.odb $(SETUP) $(FLOW_LIB) $(SDC) $(SCAN) $(BLOCK)/place.tcl
CTS_IN       := $(BUILD)/3_place.odb $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/clock.tcl
GRT_IN       := $(BUILD)/4_cts.odb $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/route.tcl
ROUTE_IN     := $(BUILD)/5_1_grt.odb $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/route.tcl
ECO_IN       := $(BUILD)/5_2_route.odb $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/eco.tcl $(BLOCK)/eco_vt.tcl
FINISH_IN    := $(BUILD)/5_3_eco.odb $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/finish.tcl
GDS_IN       := $(BUILD)/final.def $(SETUP) flow/klayout/stream.tcl flow/klayout/stream.py

define record_inputs
	@mkdir -p $(BUILD) $(LOGS) $(REPORTS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_logged
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOGS)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place reports cts grt route finish gds eco
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_2_route.odb
eco:       $(BUILD)/5_3_eco.odb
finish:    $(BUILD)/final.gds
gds:       $(BUILD)/final.gds

$(BUILD)/synth.inputs: FORCE
	$(call record_inputs,$@,$(SYNTH_IN))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@[ -n "$(NO_ASLR)" ] || echo "flow: setarch -R is refused here, so the stages may differ from run to run"
	$(call run_logged,1_synth,flow/scripts/synth_staged.sh $(BUILD))

$(BUILD)/floorplan.inputs: FORCE | $(BUILD)/synth.v
	$(call record_inputs,$@,$(FLOORPLAN_IN))

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_logged,2_floorplan,$(OPENROAD) $(BLOCK)/floorplan.tcl)

$(BUILD)/place.inputs: FORCE | $(BUILD)/2_floorplan.odb
	$(call record_inputs,$@,$(PLACE_IN))

$(BUILD)/3_place.odb: $(BUILD)/place.inputs
	$(call run_logged,3_place,$(OPENROAD) $(BLOCK)/place.tcl)

# global placement and scan stitching only, for CI
$(BUILD)/3_1_global.odb: $(BUILD)/place.inputs
	$(call run_logged,3_1_global,FLOW_STOP=global $(OPENROAD) $(BLOCK)/place.tcl)

# every report runs, and the target fails if any of them misses
REPORT_SCRIPTS := stage_table register_fanout vt_share utilization
reports: $(BUILD)/3_place.odb
	@failed=""; \
	for script in $(REPORT_SCRIPTS); do \
	  $(OPENROAD) flow/scripts/$$script.tcl || failed="$$failed $$script"; \
	done; \
	if [ -n "$$failed" ]; then echo "reports failed:$$failed"; exit 1; fi

$(BUILD)/cts.inputs: FORCE | $(BUILD)/3_place.odb
	$(call record_inputs,$@,$(CTS_IN))

# The tree and its late gates, then the leaves, balance and repair in a
# session of their own (flow/ouzel_stch/clock.tcl, late clock gates)
$(BUILD)/4_cts.odb: $(BUILD)/cts.inputs
	$(call run_logged,4_1_tree,FLOW_STOP=trunk $(OPENROAD) $(BLOCK)/clock.tcl)
	$(call run_logged,4_cts,FLOW_START=leaves $(OPENROAD) $(BLOCK)/clock.tcl)

$(BUILD)/grt.inputs: FORCE | $(BUILD)/4_cts.odb
	$(call record_inputs,$@,$(GRT_IN))

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.inputs
	$(call run_logged,5_1_grt,FLOW_STOP=global $(OPENROAD) $(BLOCK)/route.tcl)

# detailed routing starts only from a clean global route with timing nearly met
$(BUILD)/route.inputs: FORCE | $(BUILD)/5_1_grt.odb
	$(call record_inputs,$@,$(ROUTE_IN))

$(BUILD)/5_2_route.odb: $(BUILD)/route.inputs
	$(call run_logged,5_2_route,FLOW_START=detail $(OPENROAD) $(BLOCK)/route.tcl)

# The ECO round repairs on extracted parasitics and routes the changed nets
# again. It copies the routed database when nothing violates.
$(BUILD)/eco.inputs: FORCE | $(BUILD)/5_2_route.odb
	$(call record_inputs,$@,$(ECO_IN))

# A round that leaves a violation writes no 5_3_eco.odb, and the next
# round starts on its database. Threshold swaps in place then close what
# the last round's route took back.
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.inputs
	@rm -f $@
	$(call run_logged,5_3_eco,$(OPENROAD) $(BLOCK)/eco.tcl)
	@[ -f $@ ] || { ECO_ROUND=2 $(OPENROAD) $(BLOCK)/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco_round2.log; }
	@[ -f $@ ] || { ECO_ROUND=3 $(OPENROAD) $(BLOCK)/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco_round3.log; }
	@[ -f $@ ] || { echo "eco: the third round wrote no $@"; exit 1; }
	$(call run_logged,5_3_eco_vt,$(OPENROAD) $(BLOCK)/eco_vt.tcl)

$(BUILD)/finish.inputs: FORCE | $(BUILD)/5_3_eco.odb
	$(call record_inputs,$@,$(FINISH_IN))

$(BUILD)/final.odb: $(BUILD)/finish.inputs
	$(call run_logged,6_finish,FINISH_FROM=5_3_eco $(OPENROAD) $(BLOCK)/finish.tcl)

$(BUILD)/final.def: $(BUILD)/final.odb

$(BUILD)/gds.inputs: FORCE | $(BUILD)/final.odb
	$(call record_inputs,$@,$(GDS_IN))

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	$(call run_logged,6_gds,tclsh flow/klayout/stream.tcl)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each timing model gets an openroad session of its own, one at a time.
# With BUILD_DIR set on the command line, the views come from the final
# database in that folder and the flow is left alone. ASAP7 has one
# extraction rule set, so the SS and FF parasitics are both final.spef.
VIEWS_DIR   := $(BUILD_DIR)/views
VIEWS_LOGS  := $(BUILD_DIR)/logs
VIEWS_PARTS := lef ss tt ff
VIEWS_IN    := $(BUILD_DIR)/final.odb $(SDC) $(SETUP) $(BLOCK)/views.tcl

.PHONY: views
views: $(VIEWS_IN)
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@for part in $(VIEWS_PARTS); do \
	  start=$$(date +%s); \
	  VIEW=$$part $(OPENROAD) $(BLOCK)/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$$part.log; \
	  echo "views $$part: $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_LOGS)/views_$$part.log; \
	done
	cp $(BUILD_DIR)/final.v $(VIEWS_DIR)/$(DESIGN).v
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN)_ss.spef
	cp $(BUILD_DIR)/final.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef
	cp $(SDC) $(VIEWS_DIR)/
	VIEW=check tclsh $(BLOCK)/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_check.log

# The block's mean register arrival at each corner, from the sign-off run
# that made the committed views. The top's virtual clocks take it where
# that run's report is not built, as in CI.
CLOCK_REPORT ?= build/signoff/ouzel_stch/report.json
CLOCK_RUN    ?= $(error set CLOCK_RUN to the run that made the views)

.PHONY: views-clock
views-clock:
	tclsh flow/scripts/clock_arrival.tcl $(CLOCK_REPORT) views/$(DESIGN)_clock.json $(CLOCK_RUN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci ci-place early
ci-place: $(BUILD)/3_1_global.odb
	STAGE_DB=$(BUILD)/3_1_global.odb $(OPENROAD) flow/scripts/check_build.tcl
	FLOORPLAN_DB=$(BUILD)/3_1_global.odb $(OPENROAD) flow/scripts/check_floorplan.tcl

EARLY_DB ?= $(BUILD)/3_place.odb
early: $(EARLY_DB)
	$(SIGNOFF) --early $(EARLY_DB)

# The integration level differs from the block only by its wrapper, so
# its function checks stop at the design.
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
	signoff run signoff/ouzel_top.toml --only lock,design --out build/signoff/ouzel_top_ci
	TOP_BUILD_DIR=build/ouzel_top_ci yosys -q -c flow/ouzel_top/synth.tcl
	signoff run signoff/ouzel_top.toml --early build/ouzel_top_ci/synth.v \
	  -D top_build=build/ouzel_top_ci -D block_report=views/$(DESIGN)_clock.json \
	  --out build/signoff/ouzel_top.early
	$(MAKE) ci-place
	$(MAKE) early EARLY_DB=$(BUILD)/3_1_global.odb

# ----------------------------------------------------------------------------
# Models, tests and sign-off
# ----------------------------------------------------------------------------
.PHONY: model cases bench lint signoff
model:
	sh model/murphi/run.sh

cases:
	python3 model/gen_cases.py

bench:
	sh tb/run.sh

lint:
	bash tests/lint.sh

# The views, the whole sign-off run and the project's own checks on the
# same layout, then the integration level on the committed views and the
# block's sign-off report, and both levels timed flat. Every part runs; the
# target fails if any fails.
signoff: $(BUILD)/final.gds
	@status=0; \
	$(MAKE) views || status=1; \
	$(SIGNOFF) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) top-signoff || status=1; \
	$(MAKE) flat-timing || status=1; \
	exit $$status

# Figures that the signoff command does not measure, from the routed
# database with its extracted parasitics
FINAL_ENV := STAGE_DB=$(BUILD)/final.odb SPEF=$(BUILD)/final.spef CLOCK_TREE_BUILT=1
OWN_CHECKS := stage_table register_fanout vt_share utilization clock_report

.PHONY: own-checks
own-checks: $(BUILD)/final.gds
	@failed=""; \
	for script in $(OWN_CHECKS); do \
	  $(FINAL_ENV) $(OPENROAD) flow/scripts/$$script.tcl 2>&1 | tee $(LOGS)/own_$$script.log \
	    || failed="$$failed $$script"; \
	done; \
	SHIFT_WORK=$(BUILD)/shift_sim bash flow/scan/shift_sim.sh $(BUILD)/final.odb $(REPORTS)/scan_chains.txt \
	  2>&1 | tee $(LOGS)/own_shift_sim.log || failed="$$failed shift_sim"; \
	bash tests/four_state.sh 2>&1 | tee $(LOGS)/own_four_state.log || failed="$$failed four_state"; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Flip-flops by their depth below each clock port, a report for the run
# records (build/ouzel_stch/reports/clock_depth.txt)
.PHONY: clock-depth
clock-depth: $(BUILD)/final.gds
	STAGE_DB=$(BUILD)/final.odb $(OPENROAD) flow/scripts/clock_depth.tcl

.PHONY: clean
clean:
	rm -rf $(BUILD)
include flow/scripts/flat_timing.mk
include flow/ouzel_top/top.mk
