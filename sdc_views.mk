# Hand-off SDC views of the sign-off modes, their check against sign-off, and the check's bad cases
HANDOFF_ROOT := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts/handoff_sdc

VIEWS_OUT ?= $(WORK_HOME)/views
SIGNOFF_OUT ?= build/signoff/kluang_xce
HANDOFF_WORK ?= $(WORK_HOME)/handoff_sdc
HANDOFF_THREADS ?= 4

.PHONY: views-sdc check-views-sdc test-views-sdc

# The views are written from the final layout as it stands, so no stage is run for them.
views-sdc:
	@test -f $(FINAL_RESULTS)/6_final.odb || { echo "views-sdc: no $(FINAL_RESULTS)/6_final.odb"; exit 1; }
	@test -f $(FINAL_RESULTS)/6_final.spef || { echo "views-sdc: no $(FINAL_RESULTS)/6_final.spef"; exit 1; }
	@test -f $(FINAL_RESULTS)/6_final.v || { echo "views-sdc: no $(FINAL_RESULTS)/6_final.v"; exit 1; }
	python3 $(HANDOFF_SCRIPTS)/write_views.py --odb $(FINAL_RESULTS)/6_final.odb --spef $(FINAL_RESULTS)/6_final.spef \
	  --netlist $(FINAL_RESULTS)/6_final.v \
	  --out $(VIEWS_OUT) --work $(HANDOFF_WORK)/write --jobs $(HANDOFF_THREADS)

check-views-sdc:
	python3 $(HANDOFF_SCRIPTS)/check_views.py --views $(VIEWS_OUT) --signoff-out $(SIGNOFF_OUT) \
	  --odb $(FINAL_RESULTS)/6_final.odb --work $(HANDOFF_WORK)/check --jobs $(HANDOFF_THREADS)

test-views-sdc:
	HANDOFF_THREADS=$(HANDOFF_THREADS) $(HANDOFF_ROOT)/tests/cases/handoff_sdc/run.sh $(FINAL_RESULTS) $(SIGNOFF_OUT) $(HANDOFF_WORK)/cases
