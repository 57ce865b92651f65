# Hand-off views of the final layout, built into $(VIEWS_OUT) by make views

VIEWS_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
views_default_goal := $(.DEFAULT_GOAL)
VIEWS_OUT ?= $(WORK_HOME)/views
VIEWS_SCRIPTS = $(VIEWS_ROOT)/scripts/views
VIEWS_DATABASE = $(FINAL_RESULTS)/6_final.odb
VIEWS_NETLIST = $(FINAL_RESULTS)/6_final.v
VIEWS_INPUTS = $(VIEWS_DATABASE) $(VIEWS_NETLIST) $(FINAL_RESULTS)/6_final.gds
VIEWS_MODES = func shift capture
VIEWS_CORNERS = ss tt ff
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=kluang_xce_$(mode)_%.lib))
VIEWS_COMMITTED = kluang_xce.lef $(VIEWS_MODELS) kluang_xce_lane_pins.csv $(VIEWS_MODES:%=kluang_xce_%.sdc)
# Every file handed over; none may name the checkout or the build folder.
VIEWS_RELEASED = kluang_xce.gds kluang_xce.lef kluang_xce.v kluang_xce_scan_chains.rpt \
  $(VIEWS_CORNERS:%=kluang_xce_%.spef) $(VIEWS_COMMITTED)
VIEWS_SESSION = $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# An openroad session whose log is shown only when it fails: $(call views_run,LOG,SCRIPT)
views_run = $(VIEWS_SESSION) $(VIEWS_SCRIPTS)/$(2) > $(VIEWS_OUT)/$(1).log 2>&1 || \
  { tail -20 $(VIEWS_OUT)/$(1).log; echo "views: $(2) failed, log in $(VIEWS_OUT)/$(1).log"; exit 1; }

.PHONY: views views-update test-views check-views-lib test-views-lib views-force
views-force:

views: views-sdc \
  $(VIEWS_OUT)/kluang_xce.gds.sha256 \
  $(VIEWS_OUT)/kluang_xce.lef \
  $(VIEWS_CORNERS:%=$(VIEWS_OUT)/kluang_xce_%.spef) \
  $(addprefix $(VIEWS_OUT)/,$(VIEWS_MODELS)) \
  $(VIEWS_OUT)/kluang_xce.v \
  $(VIEWS_OUT)/kluang_xce_scan_chains.rpt \
  $(VIEWS_OUT)/kluang_xce_lane_pins.csv
	python3 $(VIEWS_SCRIPTS)/check_no_paths.py --path $(VIEWS_ROOT) --path $(VIEWS_ROOT)/build --path $(WORK_HOME) \
	  $(addprefix $(VIEWS_OUT)/,$(VIEWS_RELEASED))
	@echo "views: written to $(VIEWS_OUT)"

# inputs
# The views read the final layout as it stands and never build a stage. The
# stamp holds the inputs' hashes and changes only with their content.
$(VIEWS_OUT)/inputs.sha: views-force
	@for file in $(VIEWS_INPUTS); do \
	  if [ ! -f $$file ]; then \
	    echo "views: $$file is missing. make views reads the final layout and builds no stage, so run make final first."; \
	    exit 1; \
	  fi; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS and netlist
# The GDS's library and structure records carry the time they were written: the view
# has them set to zero, so that a rebuild of the same layout gives the same bytes.
$(VIEWS_OUT)/kluang_xce.gds: $(VIEWS_OUT)/inputs.sha $(VIEWS_SCRIPTS)/fixed_dates.py
	python3 $(VIEWS_SCRIPTS)/fixed_dates.py gds $(FINAL_RESULTS)/6_final.gds $@.new
	mv $@.new $@

$(VIEWS_OUT)/kluang_xce.gds.sha256: $(VIEWS_OUT)/kluang_xce.gds
	cd $(@D) && sha256sum $(<F) > $(@F)

$(VIEWS_OUT)/kluang_xce.v: $(VIEWS_OUT)/inputs.sha
	cp $(VIEWS_NETLIST) $@

$(VIEWS_OUT)/kluang_xce_scan_chains.rpt: $(VIEWS_OUT)/inputs.sha $(VIEWS_SCRIPTS)/scan_chains.tcl
	DATABASE=$(VIEWS_DATABASE) REPORT=$@ $(call views_run,scan_chains,scan_chains.tcl)
	@tail -1 $(VIEWS_OUT)/scan_chains.log

# LEF abstract, checked against the netlist's ports
$(VIEWS_OUT)/kluang_xce.lef: $(VIEWS_OUT)/inputs.sha $(VIEWS_SCRIPTS)/abstract.tcl \
  $(VIEWS_SCRIPTS)/check_lef.py $(VIEWS_SCRIPTS)/lef_abstract.py
	DATABASE=$(VIEWS_DATABASE) LEF=$@.new $(call views_run,abstract,abstract.tcl)
	python3 $(VIEWS_SCRIPTS)/check_lef.py $@.new $(VIEWS_NETLIST)
	mv $@.new $@

# parasitics
# One extraction serves every corner (the platform has one rule set). The *DATE
# line is fixed, as the GDS's dates are.
$(VIEWS_OUT)/kluang_xce_tt.spef: $(VIEWS_OUT)/inputs.sha $(VIEWS_SCRIPTS)/extract.tcl $(VIEWS_SCRIPTS)/fixed_dates.py
	DATABASE=$(VIEWS_DATABASE) SPEF=$@.raw $(call views_run,extract,extract.tcl)
	python3 $(VIEWS_SCRIPTS)/fixed_dates.py spef $@.raw $@.new
	rm $@.raw
	mv $@.new $@

$(VIEWS_OUT)/kluang_xce_ss.spef $(VIEWS_OUT)/kluang_xce_ff.spef: $(VIEWS_OUT)/kluang_xce_tt.spef
	cp $< $@

# Liberty, one openroad session per mode and corner (kluang_xce_MODE_CORNER.lib)
$(foreach corner,$(VIEWS_CORNERS),$(eval \
  $(VIEWS_MODES:%=$(VIEWS_OUT)/kluang_xce_%_$(corner).lib): $(VIEWS_OUT)/kluang_xce_$(corner).spef))

$(VIEWS_OUT)/kluang_xce_%.lib: $(VIEWS_SCRIPTS)/timing_model.tcl $(wildcard $(VIEWS_ROOT)/constraints/*.sdc)
	DATABASE=$(VIEWS_DATABASE) SPEF=$(filter %.spef,$^) MODE=$(firstword $(subst _, ,$*)) \
	  CORNER=$(lastword $(subst _, ,$*)) LIBERTY=$@.new SCRATCH=$(VIEWS_OUT)/timing_model_$* \
	  $(call views_run,timing_model_$*,timing_model.tcl)
	mv $@.new $@

# lane-bus pin order, checked against the LEF
$(VIEWS_OUT)/kluang_xce_lane_pins.csv: $(VIEWS_OUT)/inputs.sha $(VIEWS_OUT)/kluang_xce.lef \
  $(VIEWS_SCRIPTS)/lane_pins.tcl $(VIEWS_SCRIPTS)/check_lane_pins.py
	DATABASE=$(VIEWS_DATABASE) TABLE=$@.new $(call views_run,lane_pins,lane_pins.tcl)
	python3 $(VIEWS_SCRIPTS)/check_lane_pins.py $@.new $(VIEWS_OUT)/kluang_xce.lef
	mv $@.new $@

# The committed copies in views/ are refreshed from a build by this target alone.
views-update: views
	cp $(addprefix $(VIEWS_OUT)/,$(VIEWS_COMMITTED)) $(VIEWS_ROOT)/views/

# the checks on their bad inputs
test-views:
	$(VIEWS_ROOT)/tests/cases/views/run.sh $(VIEWS_DATABASE)

# The models are timed in a minimal top against the flat layout, with sign-off's own
# libraries and parasitics, and held to sign-off's port slack (scripts/views/check_lib.py).
VIEWS_LIB_WORK ?= $(VIEWS_OUT)/check_lib
VIEWS_LIB_THREADS ?= 4

check-views-lib:
	python3 $(VIEWS_SCRIPTS)/check_lib.py --models $(VIEWS_OUT) --sdc-views $(VIEWS_OUT) --lef $(VIEWS_OUT)/kluang_xce.lef \
	  --signoff-out $(SIGNOFF_OUT) --odb $(VIEWS_DATABASE) --work $(VIEWS_LIB_WORK)/models --threads $(VIEWS_LIB_THREADS)

test-views-lib:
	VIEWS_LIB_THREADS=$(VIEWS_LIB_THREADS) $(VIEWS_ROOT)/tests/cases/views_lib/run.sh $(VIEWS_OUT) $(SIGNOFF_OUT) \
	  $(VIEWS_DATABASE) $(VIEWS_LIB_WORK)/cases

# Wherever this file is included, the including makefile keeps its own default target.
.DEFAULT_GOAL := $(views_default_goal)
