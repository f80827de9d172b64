# Verification and gate targets

include tools/equiv.mk

.DEFAULT_GOAL := all

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_LEVELS    := lane adapt slice
CI_CHECKS    ?= lock,design,bench,coverage,mutants

.PHONY: bench designs ci ci-function ci-flow ci-gates check-cases check-cases-all \
  $(foreach l,$(CI_LEVELS),signoff-$(l) function-$(l) early-$(l) check-floorplan-$(l) check-slack-$(l))

# Regenerate the design descriptions from the instance tree
designs:
	python3 scripts/design_files.py

# Run the slice testbench outside sign-off
bench:
	scripts/run_bench.sh

# Whole sign-off of a level
$(foreach l,$(CI_LEVELS),signoff-$(l)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# Function checks of a level in a folder of their own. Mutants are drawn over every module of the slice,
# partitions included, so the partitions' runs leave them out.
function-lane function-adapt: CI_CHECKS = lock,design,bench,coverage
$(foreach l,$(CI_LEVELS),function-$(l)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_$*

# Constraints and taps of a placed level
$(foreach l,$(CI_LEVELS),early-$(l)): early-%: $(BUILD)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(SIGNOFF_JOBS)

# Floorplan and scan targets of a placed level
$(foreach l,$(CI_LEVELS),check-floorplan-$(l)): check-floorplan-%: $(BUILD)/%/place.odb
	@LEVEL=$* DEF=$(BUILD)/$*/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Slack of a level's last stage against signoff/pending
CI_LAST_STAGE ?= final
$(foreach l,$(CI_LEVELS),check-slack-$(l)): check-slack-%:
	@scripts/check_slack.sh $* $(CI_LAST_STAGE)

# Each own check fails on its bad input. The flat timing cases take a flat run each, so only
# check-cases-all runs them.
SLOW_CASES := flat_short_period port_budget_tightened
check-cases:
	@for script in tests/cases/*/run.sh; do \
	  case " $(SLOW_CASES) " in *" $$(basename $$(dirname $$script)) "*) echo "case $$script: left to check-cases-all"; continue;; esac; \
	  echo "case $$script"; sh $$script || exit 1; \
	done

check-cases-all:
	@for script in tests/cases/*/run.sh; do echo "case $$script"; sh $$script || exit 1; done

ci-function: $(foreach l,$(CI_LEVELS),function-$(l))
ci-flow: all
ci-gates: $(foreach l,$(CI_LEVELS),check-slack-$(l) early-$(l) check-floorplan-$(l)) equiv checks check-cases

# The landing test: function checks, the flow at full size, then the gates on its result
ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-gates
	@echo "CI PASS"

# Own checks beside sign-off, on the stage that sign-off reads
CHECK_STAGE ?= final

.PHONY: checks check-reset-x check-exchange $(foreach l,$(CI_LEVELS),check-scan-$(l) check-slvt-$(l))

checks: $(foreach l,$(CI_LEVELS),check-scan-$(l) check-slvt-$(l)) check-reset-x check-exchange

# Scan shift through every chain of a level; the top's run takes in both partitions' netlists
check-scan-lane check-scan-adapt: check-scan-%: $(BUILD)/%/$(CHECK_STAGE).odb
	@BUILD=$(BUILD) SCAN_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_RUN="$(OPENROAD_RUN)" \
	  scripts/check_scan_shift $*

check-scan-slice: $(foreach l,$(CI_LEVELS),$(BUILD)/$(l)/$(CHECK_STAGE).odb)
	@BUILD=$(BUILD) SCAN_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_RUN="$(OPENROAD_RUN)" \
	  scripts/check_scan_shift slice

# SLVT share of a level's layout
$(foreach l,$(CI_LEVELS),check-slvt-$(l)): check-slvt-%: $(BUILD)/%/$(CHECK_STAGE).odb
	@BUILD=$(BUILD) scripts/check_slvt $*

# Four-state reset run and exchange latency of the slice RTL
check-reset-x:
	@BUILD=$(BUILD) SIM_RUN="$(SIM_RUN)" scripts/check_reset_x

check-exchange:
	@BUILD=$(BUILD) scripts/check_exchange_latency

# Static drop of the top and the worst partition together, from the levels' sign-off reports
.PHONY: check-ir-split
check-ir-split:
	@BUILD=$(BUILD) scripts/check_ir_split

# Every level from its sources to GDS, then sign-off of the partitions before the top, then the own checks
.PHONY: signoff
signoff:
	$(MAKE) all
	$(MAKE) -k signoff-lane signoff-adapt
	$(MAKE) -k signoff-slice checks flat-timing
	$(MAKE) -k port-budgets check-ir-split check-cases-all

# Flat timing of the slice with every partition instance, and the partitions' port budgets against it
STA_RUN      ?= sta -no_splash -exit
FLAT_WORK    ?= $(BUILD)/checks/flat
FLAT_JOBS    ?= 2
FLAT_THREADS ?= 2

.PHONY: flat-timing port-budgets

flat-timing: $(foreach l,$(CI_LEVELS),$(BUILD)/$(l)/final.v $(BUILD)/$(l)/final.spef)
	@BUILD=$(BUILD) FLAT_WORK=$(FLAT_WORK) FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) \
	  STA_RUN="$(STA_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing

# Reads the arrivals of the last flat-timing run, so run that first
port-budgets:
	@BUILD=$(BUILD) FLAT_WORK=$(FLAT_WORK) $(TCLSH) scripts/port_budget_report.tcl
