# Kluang-XCE implementation through OpenROAD-flow-scripts, stage by stage

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= $(CURDIR)/build/kluang_xce
SDC_SOURCE ?= $(CURDIR)/constraints/flow.sdc
OPENROAD ?= openroad
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RESULTS = $(WORK_HOME)/results/asap7/kluang_xce/base
LOGS = $(WORK_HOME)/logs/asap7/kluang_xce/base
STAMPS = $(WORK_HOME)/stamps

# The platform overwrites DONT_USE_CELLS in its own config, so the project's
# list goes on the command line.
DONT_USE_CELLS := $(strip $(shell sed -e 's/\#.*//' flow/dont_use))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: all synth floorplan place check-floorplan test-floorplan-check clean FORCE
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the settings (the shared head of config.mk, the stage's own
# section and any setting given on the command line) and the hashes of its
# scripts and of the stage before, and is rewritten only when that differs.
stage_settings = awk '/^\# (synthesis|floorplan|placement)$$/ { section = substr($$0, 3) } \
  section == "" || section == "$(1)"' flow/config.mk

define newline


endef
COMMAND_SETTINGS = $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))), \
  $(if $(filter-out NUM_CORES WORK_HOME,$(name)),$(name) = $($(name))$(newline))))

define stamp
	$(file >$@.new,$(COMMAND_SETTINGS))
	@{ $(call stage_settings,$(1)); sha256sum $(2); } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
$(shell mkdir -p $(STAMPS))

# synthesis
RTL_FILES = $(if $(VERILOG_FILES),$(VERILOG_FILES),design.json $(wildcard rtl/*.v))

$(STAMPS)/netlist.sha: FORCE
	$(call stamp,synthesis,$(RTL_FILES) flow/synth.tcl flow/dont_use)

$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sha | $(WORK_HOME)/flow.sdc
	$(ORFS) do-yosys-canonicalize do-yosys

# The flow copies the SDC into its results folder, so it gets a one-line file
# that sources the real one, whose own sources then resolve.
$(WORK_HOME)/flow.sdc: FORCE
	@mkdir -p $(@D)
	@echo "source $(SDC_SOURCE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sha: $(RESULTS)/1_2_yosys.v $(WORK_HOME)/flow.sdc FORCE
	$(call stamp,synthesis,$(RESULTS)/1_2_yosys.v $(SDC_SOURCE) $(wildcard constraints/*.sdc) flow/layer_rc.tcl)

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	cp $(WORK_HOME)/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan
FLOORPLAN_SCRIPTS = flow/floorplan_size.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(STAMPS)/synth.sha $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	RESULTS_DIR=$(RESULTS) FLOORPLAN_FILE=$(WORK_HOME)/floorplan.mk \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/floorplan_size.tcl \
	  2>&1 | tee $(LOGS)/2_0_floorplan_size.log
	$(ORFS) do-floorplan

# placement
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,placement,$(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_report.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

# floorplan and scan targets on the placed design
# The check reads what the flow left and fails on anything missing, so it
# builds nothing itself. It runs under the flow's own settings.
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the check on bad copies of the placed design, each of which must fail it
test-floorplan-check:
	tests/cases/floorplan/run.sh $(WORK_HOME)

clean:
	rm -rf $(WORK_HOME)
