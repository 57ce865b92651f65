# Kluang-XCE implementation through OpenROAD-flow-scripts, stage by stage

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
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

.PHONY: all synth floorplan place cts grt route final eco spare metal-source metal-synth eco-edits eco-source signoff own-checks picture outline ci-own test-pulse-rtl test-own-checks ci check-placed test-check-placed check-floorplan test-floorplan-check mode-timing clean FORCE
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
  $(if $(filter-out NUM_CORES WORK_HOME RECORD SIGNOFF_CORES DATABASE SPEF PROPAGATED VARIANT ECO_SPEF_DIR,$(name)),$(name) = $($(name))$(newline))))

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
	$(call stamp,placement,$(STAMPS)/floorplan.sha flow/global_place_post.tcl flow/clock_roots.tcl flow/scan_stitch.tcl flow/place_report.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

# clock tree
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,clock tree,$(STAMPS)/place.sha flow/cts_pre.tcl flow/cts_post.tcl flow/scan_clock_balance.tcl)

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

# final: metal fill, reports, netlist, parasitics and GDS
$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,final,$(STAMPS)/route.sha)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(ORFS) do-finish do-gds

# functional ECO
# The patches in eco/ change a copy of the sources, never rtl/ or tb/, so that the
# targets above still rebuild the start layout. The copy is synthesized as the flow
# synthesizes rtl/, and scripts/eco/cone_diff.py finds the registers whose logic
# changed and the gates that they need.
ECO_RESULTS = $(WORK_HOME)/results/asap7/kluang_xce/eco
ECO_SOURCE = $(WORK_HOME)/eco_source
# Release 1.1 and 1.2 take the DR-21 patch alone; release 1.3 has a list of its own.
ECO_PATCHES = eco/dr21_controller_reset.patch
ECO_LIBERTY = $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,L SL R,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(STAMPS)/eco_source.sha: FORCE
	$(call stamp,synthesis,$(ECO_PATCHES) $(sort $(shell find rtl tb model -type f)) design.json scripts/eco/design_json.py)

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco/design_json.py design.json $(patsubst $(CURDIR)/%,%,$(ECO_SOURCE)) $(WORK_HOME)/eco_design.json

$(STAMPS)/eco_netlist.sha: $(ECO_SOURCE)/design.json FORCE
	$(call stamp,synthesis,$(STAMPS)/eco_source.sha flow/synth.tcl flow/dont_use)

# Synthesis runs in the copy, so that the netlist names the same relative paths.
$(ECO_RESULTS)/1_2_yosys.v: $(STAMPS)/eco_netlist.sha | $(WORK_HOME)/flow.sdc
	cd $(ECO_SOURCE) && $(ORFS) FLOW_VARIANT=eco do-yosys-canonicalize do-yosys

$(ECO_RESULTS)/eco_edits.tcl: $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v scripts/eco/cone_diff.py
	python3 scripts/eco/cone_diff.py --old $(RESULTS)/1_2_yosys.v --new $(ECO_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --edits $@.new --report $(ECO_RESULTS)/eco_edits.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO on the routed start layout (flow/eco.tcl with flow/eco_edits.tcl), then the
# final reports and GDS of the eco variant. Its repairs read sign-off's parasitics of
# the start layout (ECO_SPEF_DIR: SS.spef and FF.spef), which a sign-off run of the
# parasitics check alone writes.
eco: $(ECO_RESULTS)/6_final.odb
eco-edits: $(ECO_RESULTS)/eco_edits.tcl
eco-source: $(ECO_SOURCE)/design.json

START_SIGNOFF = build/signoff/kluang_xce-start
ECO_SPEF_DIR ?= $(CURDIR)/$(START_SIGNOFF)/parasitics
$(START_SIGNOFF)/parasitics/SS.spef: $(RESULTS)/6_final.odb
	signoff run signoff/kluang_xce.toml --only parasitics -j $(SIGNOFF_CORES) --out $(START_SIGNOFF)

$(STAMPS)/eco.sha: $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_edits.tcl FORCE
	$(call stamp,final,$(STAMPS)/final.sha flow/eco.tcl flow/eco_edits.tcl $(ECO_RESULTS)/eco_edits.tcl)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco.sha $(START_SIGNOFF)/parasitics/SS.spef
	ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# spare cells
# flow/spares.tcl places the spare groups into the routed ECO layout and routes their
# tie nets, then the final reports and GDS of the spare variant.
SPARE_RESULTS = $(WORK_HOME)/results/asap7/kluang_xce/spare

$(STAMPS)/spare.sha: $(ECO_RESULTS)/6_final.odb FORCE
	$(call stamp,final,$(STAMPS)/eco.sha flow/spares.tcl)

spare: $(SPARE_RESULTS)/6_final.odb
$(SPARE_RESULTS)/6_final.odb: $(STAMPS)/spare.sha
	mkdir -p $(SPARE_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.sdc $(ECO_RESULTS)/clock_period.txt $(SPARE_RESULTS)/
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/spares.tcl RUN_LOG_NAME_STEM=spares
	$(ORFS) FLOW_VARIANT=spare do-6_report do-gds

# metal-only ECO (release 1.3)
# Release 1.3 takes the DR-21 patch and its own on a source copy of its own, so that
# 1.1 and 1.2 still rebuild as released. Its synthesized netlist is compared with
# 1.1's (1.2 added only spares), and the change is made on 1.2's spare cells.
METAL_PATCHES = $(ECO_PATCHES) eco/dr24_layout_revision.patch
METAL_SOURCE = $(WORK_HOME)/metal_source
METAL_RESULTS = $(WORK_HOME)/results/asap7/kluang_xce/metal

$(STAMPS)/metal_source.sha: FORCE
	$(call stamp,synthesis,$(METAL_PATCHES) $(sort $(shell find rtl tb model -type f)) design.json scripts/eco/design_json.py)

$(METAL_SOURCE)/design.json: $(STAMPS)/metal_source.sha
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb model design.json $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco/design_json.py design.json $(patsubst $(CURDIR)/%,%,$(METAL_SOURCE)) $(WORK_HOME)/metal_design.json

$(STAMPS)/metal_netlist.sha: $(METAL_SOURCE)/design.json FORCE
	$(call stamp,synthesis,$(STAMPS)/metal_source.sha flow/synth.tcl flow/dont_use)

$(METAL_RESULTS)/1_2_yosys.v: $(STAMPS)/metal_netlist.sha | $(WORK_HOME)/flow.sdc
	cd $(METAL_SOURCE) && $(ORFS) FLOW_VARIANT=metal do-yosys-canonicalize do-yosys

metal-source: $(METAL_SOURCE)/design.json
metal-synth: $(METAL_RESULTS)/1_2_yosys.v

# scripts/eco/spare_map.py proves which register inputs changed between the 1.2 layout's
# own netlist and 1.3's synthesized one, and makes each change from pins and spare cells
# of that layout. The layout's netlist is the one to compare: its gates keep the names of
# the 1.0.1 synthesis, which 1.1's synthesized netlist gives to other gates. Scan is
# compared in functional mode, as sign-off's equiv does.
METAL_EDITS = $(METAL_RESULTS)/metal_edits.tcl

$(METAL_EDITS): $(SPARE_RESULTS)/6_final.odb $(METAL_RESULTS)/1_2_yosys.v scripts/eco/spare_map.py \
    scripts/eco/cone_diff.py
	python3 scripts/eco/spare_map.py --old $(SPARE_RESULTS)/6_final.v --new $(METAL_RESULTS)/1_2_yosys.v \
	  --liberty $(ECO_LIBERTY) --layout $(SPARE_RESULTS)/6_final.odb --hold scan_en=0 scan_mode=0 \
	  --ignore 'scan_out*' --edits $@.new --report $(METAL_RESULTS)/metal_edits.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The edits on the routed spare layout (flow/metal_eco.tcl), then the final reports and
# GDS of the metal variant, whose reports name in metal_layers.rpt the layers that changed.
$(STAMPS)/metal.sha: $(SPARE_RESULTS)/6_final.odb $(METAL_EDITS) FORCE
	$(call stamp,final,$(STAMPS)/spare.sha flow/metal_eco.tcl $(METAL_EDITS))

.PHONY: metal metal-edits
metal: $(METAL_RESULTS)/6_final.odb
metal-edits: $(METAL_EDITS)
$(METAL_RESULTS)/6_final.odb: $(STAMPS)/metal.sha
	METAL_EDITS=$(METAL_EDITS) $(ORFS) FLOW_VARIANT=spare run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl \
	  RUN_LOG_NAME_STEM=metal_eco
	$(ORFS) FLOW_VARIANT=metal do-6_report do-gds

# the layout that is handed over: release 1.3, DR-24 made in metal on 1.2's spares
# (VARIANT=metal, signoff/kluang_xce_metal.toml), release 1.2, the ECO layout with spare
# cells (VARIANT=spare, signoff/kluang_xce_spare.toml), release 1.1, the functional ECO
# (VARIANT=eco, signoff/kluang_xce_eco.toml), or release 1.0.1, the flow's own layout
# (VARIANT=base, signoff/kluang_xce.toml)
VARIANT ?= metal
FINAL_RESULTS = $(WORK_HOME)/results/asap7/kluang_xce/$(VARIANT)
FINAL_STAGE = $(if $(filter base,$(VARIANT)),final,$(VARIANT))
SIGNOFF_NAME = $(if $(filter base,$(VARIANT)),kluang_xce,kluang_xce_$(VARIANT))
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
OWN_SOURCE = $(if $(filter base,$(VARIANT)),,$(if $(filter metal,$(VARIANT)),$(METAL_SOURCE),$(ECO_SOURCE)))
OWN_RTL = $(if $(OWN_SOURCE),$(OWN_SOURCE)/rtl,$(CURDIR)/rtl)
# the layouts that carry spare cells
SPARE_VARIANT = $(filter spare metal,$(VARIANT))

# hand-off views of that layout (views.mk, sdc_views.mk), built in a folder of the
# variant's own; views/ holds the committed views of the release handed over
VIEWS_OUT = $(WORK_HOME)/views/$(VARIANT)
HANDOFF_WORK = $(WORK_HOME)/handoff_sdc/$(VARIANT)
include views.mk sdc_views.mk

# sign-off: the whole run on the final layout beside the project's own checks
# signoff's verdict is its last line. RECORD=1 writes the run's figures to
# runs/signoff.csv. The views are built first, as sign-off compares the committed
# ones with them.
SIGNOFF_CORES ?= 8
signoff: $(FINAL_STAGE)
	$(MAKE) --no-print-directory views
	{ $(MAKE) --no-print-directory own-checks > $(WORK_HOME)/own-checks.log 2>&1; echo $$? > $(WORK_HOME)/own-checks.status; } & \
	signoff run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_CORES) $(if $(RECORD),--record) \
	  2>&1 | tee $(WORK_HOME)/signoff.log; signoff=$${PIPESTATUS[0]}; \
	wait; own=$$(cat $(WORK_HOME)/own-checks.status); \
	tail -1 $(WORK_HOME)/signoff.log; cat $(WORK_HOME)/own-checks.log; \
	test $$signoff -eq 0 -a $$own -eq 0

own-checks: $(if $(OWN_SOURCE),$(OWN_SOURCE)/design.json)
	OWN_RTL=$(OWN_RTL) SPARE_CHECK=$(if $(SPARE_VARIANT),1,0) scripts/own_checks.sh $(FINAL_RESULTS) $(WORK_HOME)/own/$(VARIANT)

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
	$(if $(SPARE_VARIANT),SPARE_BUILD=$(WORK_HOME)/own/spare_cases tests/cases/spares/run.sh $(FINAL_RESULTS)/6_final.odb)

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
