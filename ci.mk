# Continuous integration targets, included by the Makefile

# continuous integration: the function checks of rtl/ beside the flow through placement,
# then the early sign-off and the flow's and project's own checks on the placed database
CI_OUT = $(WORK_HOME)/ci
CI_STEPS = $(CI_OUT)/steps.txt
STEP = scripts/ci_step.sh $(CI_STEPS)
CI_MAKE = $(MAKE) --no-print-directory
.PHONY: ci-function ci-rtl ci-place ci-reset-start ci-early ci-scan ci-check-placed ci-check-floorplan ci-layout

# The steps run in lanes, targets whose steps run one after another, and the lanes
# run side by side within 15 threads (counted in brackets):
#   1. ci-function [4] and ci-rtl [3] in the background, ci-place [8]
#   2. ci-reset-start [4], ci-early [4], ci-scan [4], ci-check-placed [4],
#      ci-check-floorplan [1] and ci-layout [2], once ci-function and ci-rtl have ended
# A lane that stops short is counted as one failed step under its own name.
ci:
	@rm -rf $(CI_STEPS) $(CI_OUT)/logs; mkdir -p $(CI_OUT)/logs
	@lane() { $(CI_MAKE) $$1 || echo "failed $$1" >> $(CI_STEPS); }; \
	lane ci-function & lane ci-rtl & \
	lane ci-place; \
	wait; \
	lane ci-reset-start & lane ci-early & lane ci-scan & lane ci-check-placed & lane ci-check-floorplan & \
	lane ci-layout & \
	wait
	@$(STEP)

ci-function:
	@$(STEP) function signoff run signoff/kluang_xce.toml --only lock,design,bench,coverage,mutants \
	  -j 4 --out $(CI_OUT)/function

# RTL checks, each also on its bad inputs, and the bench at AGGRESSORS 4
ci-rtl:
	@$(STEP) reset-xcheck env RESET_BUILD=$(CI_OUT)/reset scripts/reset_xcheck.sh
	@$(STEP) reset-cases env RESET_BUILD=$(CI_OUT)/reset_cases tests/cases/reset/run.sh
	@$(STEP) pulse env PULSE_JOBS=3 PULSE_BUILD=$(CI_OUT)/pulse scripts/pulse_check.sh --rtl
	@$(STEP) pulse-cases env PULSE_JOBS=3 $(CI_MAKE) test-pulse-rtl
	@$(STEP) revision-cases env REVISION_BUILD=$(CI_OUT)/revision tests/cases/revision/run.sh rtl
	@$(STEP) config-arm-cases env CONFIG_ARM_JOBS=3 CONFIG_ARM_BUILD=$(CI_OUT)/config_arm tests/cases/config_arm/run.sh
	@$(STEP) bench-aggressors4 env BENCH_AGGRESSORS4_JOBS=3 BENCH_AGGRESSORS4_BUILD=$(CI_OUT)/bench_aggressors4 \
	  tests/cases/bench_aggressors4/run.sh

ci-place:
	@$(STEP) place $(CI_MAKE) place NUM_CORES=8

# power-on reset on the synthesized netlist, and on the RTL without the gate reset
ci-reset-start:
	@$(STEP) reset-start-cases --needs place env RESET_START_BUILD=$(CI_OUT)/reset_start \
	  tests/cases/reset_start/run.sh $(RESULTS)/1_2_yosys.v

ci-early:
	@$(STEP) early --needs place signoff run signoff/kluang_xce.toml --early $(RESULTS)/3_place.odb \
	  -j 4 --out $(CI_OUT)/early

# scan shift on the placed netlist
ci-scan:
	@$(STEP) placed-netlist --needs place env DATABASE=$(RESULTS)/3_place.odb NETLIST=$(CI_OUT)/3_place.v \
	  $(OPENROAD) -exit -no_init scripts/write_netlist.tcl
	@$(STEP) scan-shift --needs placed-netlist env SCAN_BUILD=$(CI_OUT)/scan scripts/scan_shift.sh \
	  $(CI_OUT)/3_place.v $(subst /results/,/reports/,$(RESULTS))/scan_chains.rpt
	@$(STEP) release-cases --needs placed-netlist tests/cases/release/run.sh $(RESULTS)/1_2_yosys.v $(CI_OUT)/3_place.v
	@$(STEP) scan-cases --needs placed-netlist env SCAN_BUILD=$(CI_OUT)/scan_cases tests/cases/scan/run.sh \
	  $(CI_OUT)/3_place.v

ci-check-placed:
	@$(STEP) check-placed --needs place $(CI_MAKE) check-placed NUM_CORES=4
	@$(STEP) test-check-placed --needs place $(CI_MAKE) test-check-placed

ci-check-floorplan:
	@$(STEP) check-floorplan --needs place $(CI_MAKE) check-floorplan NUM_CORES=1
	@$(STEP) test-floorplan-check --needs place $(CI_MAKE) test-floorplan-check

# outline and cell mix
ci-layout:
	@$(STEP) outline --needs place env DATABASE=$(RESULTS)/2_floorplan.odb $(OPENROAD) -exit -no_init \
	  scripts/outline.tcl
	@$(STEP) outline-cases --needs place tests/cases/outline/run.sh $(RESULTS)/2_floorplan.odb
	@$(STEP) cell-mix --needs place env DATABASE=$(RESULTS)/3_place.odb $(OPENROAD) -exit -no_init \
	  scripts/cell_mix.tcl
	@$(STEP) cell-mix-cases --needs place tests/cases/cell_mix/run.sh $(RESULTS)/3_place.odb

# the project's own checks that run before routing, one lane after another, on the
# placed database that is already there
ci-own:
	@rm -rf $(CI_STEPS) $(CI_OUT)/logs; mkdir -p $(CI_OUT)/logs
	@$(CI_MAKE) ci-rtl ci-reset-start ci-scan ci-layout
	@$(STEP)

# the pulse check on the broken controllers in tests/cases: each must fail
test-pulse-rtl:
	@mkdir -p $(CI_OUT)
	for bad in tests/cases/clock_controller_*.v; do \
	  if PULSE_BUILD=$(CI_OUT)/pulse_bad scripts/pulse_check.sh --rtl --controller $$bad > $(CI_OUT)/pulse_bad.log 2>&1; then \
	    echo "$$bad: pulse check passed a broken controller"; exit 1; \
	  else echo "$$bad: pulse check failed as it must"; fi; \
	done
