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
OPENROAD := openroad -no_init -exit
export BUILD_DIR := $(BUILD)
SIGNOFF  := signoff run signoff/$(DESIGN).toml

# save_image renders without a display
export QT_QPA_PLATFORM := offscreen

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the content of a file it reads changes. Each
# stage keeps the hashes of its inputs, rewritten only when they differ.
RTL        := $(wildcard rtl/*.sv)
FLOW_LIB   := $(wildcard flow/lib/*.tcl)
SETUP      := $(BLOCK)/setup.tcl
SDC        := constraints/func.sdc constraints/shift.sdc
SCAN       := flow/scan/swap.tcl flow/scan/stitch.tcl

SYNTH_IN     := design.json $(RTL) $(SETUP) $(BLOCK)/synth.tcl
FLOORPLAN_IN := $(BUILD)/synth.v $(SETUP) $(FLOW_LIB) $(SDC) $(BLOCK)/floorplan.tcl $(BLOCK)/pdn.tcl
PLACE_IN     := $(BUILD)/2_floorplan.odb $(SETUP) $(FLOW_LIB) $(SDC) $(SCAN) $(BLOCK)/place.tcl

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
.PHONY: synth floorplan place reports cts
synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb

$(BUILD)/synth.inputs: FORCE
	$(call record_inputs,$@,$(SYNTH_IN))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_logged,1_synth,yosys -c $(BLOCK)/synth.tcl)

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

cts: $(BUILD)/3_place.odb
	$(call run_logged,4_cts,$(OPENROAD) $(BLOCK)/clock.tcl)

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

ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage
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
	sh tests/lint.sh

signoff:
	$(SIGNOFF)

.PHONY: clean
clean:
	rm -rf $(BUILD)
