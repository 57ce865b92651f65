# Kluang-XCE implementation through OpenROAD-flow-scripts, stage by stage

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 12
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

.PHONY: all synth floorplan place cts grt route final signoff own-checks picture outline ci-own test-pulse-rtl test-own-checks ci check-placed test-check-placed lane-distance test-lane-distance check-floorplan test-floorplan-check mode-timing clean FORCE
all: place

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# stamps
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp holds the settings (the shared head of config.mk, the stage's own
# section and any flow setting given on the command line; the sign-off and
# report targets' own settings are left out) and the hashes of its
# scripts and of the stage before, named relative to the checkout, so that a
# build folder serves a checkout in another folder, and is rewritten only when
# that differs.
stage_settings = awk '/^\# (synthesis|floorplan|placement|clock tree|routing|final)$$/ { section = substr($$0, 3) } \
  section == "" || section == "$(1)"' flow/config.mk

define newline


endef
COMMAND_SETTINGS = $(foreach name,$(sort $(.VARIABLES)),$(if $(filter command line,$(origin $(name))), \
  $(if $(filter-out NUM_CORES WORK_HOME RECORD SIGNOFF_CORES DATABASE SPEF PROPAGATED LANE_PORT_REGIONS,$(name)),$(name) = $($(name))$(newline))))

define stamp
	$(file >$@.new,$(COMMAND_SETTINGS))
	@sed -i -e "s/^[[:space:]]*//" -e "/^$$$$/d" $@.new
	@{ $(call stage_settings,$(1)); sha256sum $(2) | sed -e 's|  $(CURDIR)/|  |'; } >> $@.new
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
FLOORPLAN_SCRIPTS = flow/outline.mk flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl

$(STAMPS)/floorplan.sha: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,floorplan,$(STAMPS)/synth.sha $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# The outline is fixed at RTL freeze from that synthesis, and committed. This rewrites it.
outline: $(RESULTS)/1_synth.odb
	@mkdir -p $(LOGS)
	RESULTS_DIR=$(RESULTS) FLOORPLAN_FILE=$(CURDIR)/flow/outline.mk \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/floorplan_size.tcl \
	  2>&1 | tee $(LOGS)/2_0_floorplan_size.log

# placement
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,placement,$(STAMPS)/floorplan.sha flow/global_place_post.tcl flow/clock_roots.tcl flow/scan_stitch.tcl flow/place_report.tcl \
	  $(if $(filter 1,$(LANE_PORT_REGIONS)),flow/lane_port_stitch.tcl flow/lane_port_regions.tcl))

# Lane port regions (DR-22, run x01) keep every lane port register and its input
# buffer below its pin. LANE_PORT_REGIONS=0 turns them off for placement and every
# stage after it. The hooks go to the flow on its command line, and their scripts into
# the placement stamp, which holds no other trace of the switch.
LANE_PORT_REGIONS ?= 1
LANE_PORT_HOOKS = $(if $(filter 1,$(LANE_PORT_REGIONS)), \
  POST_GLOBAL_PLACE_SKIP_IO_TCL=$(CURDIR)/flow/lane_port_stitch.tcl POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/lane_port_regions.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) $(LANE_PORT_HOOKS) do-place

# clock tree
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,clock tree,$(STAMPS)/place.sha flow/cts_pre.tcl flow/cts_post.tcl flow/scan_clock_balance.tcl flow/spare_groups.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# global route
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,routing,$(STAMPS)/cts.sha)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

# detailed route and fill cells
$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,routing,$(STAMPS)/grt.sha)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final: metal fill, the hold ECO (flow/hold_eco.tcl), reports, netlist, parasitics and GDS
$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,final,$(STAMPS)/route.sha flow/hold_eco.tcl)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	DATABASE=$(RESULTS)/6_1_fill.odb $(OPENROAD) -exit -no_init flow/hold_eco.tcl 2>&1 | tee $(WORK_HOME)/hold_eco.log
	$(ORFS) do-6_final.sdc do-6_report elapsed do-gds

# the layout that is handed over, release 2.1: the flow's own layout of rtl/, spare
# cells included (flow/spare_groups.tcl in the clock tree stage)
FINAL_RESULTS = $(RESULTS)
SIGNOFF_NAME = kluang_xce
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)

# hand-off views of that layout (views.mk, sdc_views.mk); views/ holds the committed
# views of the release handed over
VIEWS_OUT = $(WORK_HOME)/views/base
HANDOFF_WORK = $(WORK_HOME)/handoff_sdc/base
include views.mk sdc_views.mk

# sign-off: the whole run on the final layout beside the project's own checks
# signoff's verdict is its last line. RECORD=1 writes the run's figures to
# runs/signoff.csv. The views are built first, as sign-off compares the committed
# ones with them.
SIGNOFF_CORES ?= 8
signoff: final
	$(MAKE) --no-print-directory views
	{ $(MAKE) --no-print-directory own-checks > $(WORK_HOME)/own-checks.log 2>&1; echo $$? > $(WORK_HOME)/own-checks.status; } & \
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record) \
	  2>&1 | tee $(WORK_HOME)/signoff.log; signoff=$${PIPESTATUS[0]}; \
	wait; own=$$(cat $(WORK_HOME)/own-checks.status); \
	tail -1 $(WORK_HOME)/signoff.log; cat $(WORK_HOME)/own-checks.log; \
	test $$signoff -eq 0 -a $$own -eq 0

own-checks:
	scripts/own_checks.sh $(FINAL_RESULTS) $(WORK_HOME)/own/base

# layout picture of the final database, coloured by unit
picture: $(FINAL_RESULTS)/6_final.odb
	DATABASE=$< DEF=$(WORK_HOME)/picture.def $(OPENROAD) -exit -no_init scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(WORK_HOME)/picture.def -rd png_file=$(WORK_HOME)/layout.png

# flow checks on the placed design: constraints, macros and supplies
check-placed:
	DATABASE=$(RESULTS)/3_place.odb $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_placed.tcl

# the same check with a constraint that names a port the design lacks, which must fail it
test-check-placed:
	tests/cases/placed/run.sh $(RESULTS)/3_place.odb

# lane port registers within 20 um of their pins (DR-22), on the placed design or DATABASE
LANE_DATABASE = $(if $(DATABASE),$(DATABASE),$(RESULTS)/3_place.odb)
lane-distance:
	DATABASE=$(LANE_DATABASE) $(OPENROAD) -exit -no_init -threads 2 scripts/lane_register_distance.tcl

# the same check with every port register moved beside its pin, which must pass it, and
# with one 30 um away, which must fail it
test-lane-distance:
	DATABASE=$(LANE_DATABASE) tests/cases/lane_register_distance/run.sh

# setup and hold per mode at SS and FF, one session a mode and corner
mode-timing:
	for mode in func shift capture; do for corner in slow fast; do \
	  DATABASE=$(if $(DATABASE),$(DATABASE),$(RESULTS)/3_place.odb) MODE=$$mode CORNER=$$corner \
	    $(if $(SPEF),SPEF=$(SPEF)) $(if $(PROPAGATED),PROPAGATED=1) REPORT=$(WORK_HOME)/mode_timing_$${mode}_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads 4 scripts/mode_timing.tcl > $(WORK_HOME)/mode_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat $(WORK_HOME)/mode_timing_$${mode}_$$corner.txt; \
	done; done

# continuous integration (ci.mk)
include ci.mk

# the own checks' bad inputs on the final layout (clock tree, pulse and scan on the netlist)
test-own-checks:
	tests/cases/clock_tree/run.sh $(FINAL_RESULTS)/6_final.odb
	tests/cases/pulse/run.sh $(FINAL_RESULTS)/6_final.v
	SCAN_BUILD=$(WORK_HOME)/own/scan_cases tests/cases/scan/run.sh $(FINAL_RESULTS)/6_final.v
	RESET_BUILD=$(WORK_HOME)/own/reset_cases tests/cases/reset/run.sh $(FINAL_RESULTS)/6_final.v
	DATABASE=$(FINAL_RESULTS)/6_final.odb $(OPENROAD) -exit -no_init scripts/cell_mix.tcl
	tests/cases/cell_mix/run.sh $(FINAL_RESULTS)/6_final.odb
	SPARE_BUILD=$(WORK_HOME)/own/spare_cases tests/cases/spares/run.sh $(FINAL_RESULTS)/6_final.odb
	DATABASE=$(FINAL_RESULTS)/6_final.odb tests/cases/lane_register_distance/run.sh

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
