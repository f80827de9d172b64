# Verification and gate targets

.DEFAULT_GOAL := all

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 4
CI_LEVELS    := lane adapt slice
CI_CHECKS    ?= lock,design,bench,mutants

.PHONY: bench designs ci ci-function ci-flow ci-gates check-cases \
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

# Function checks of a level in a folder of their own
$(foreach l,$(CI_LEVELS),function-$(l)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_$*

# Constraints and taps of a placed level
$(foreach l,$(CI_LEVELS),early-$(l)): early-%: $(BUILD)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(SIGNOFF_JOBS)

# Floorplan and scan targets of a placed level
$(foreach l,$(CI_LEVELS),check-floorplan-$(l)): check-floorplan-%: $(BUILD)/%/place.odb
	@LEVEL=$* DEF=$(BUILD)/$*/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Slack of a level's last stage against signoff/pending
CI_LAST_STAGE ?= clock
$(foreach l,$(CI_LEVELS),check-slack-$(l)): check-slack-%:
	@scripts/check_slack.sh $* $(CI_LAST_STAGE)

# Each own check fails on its bad input
check-cases:
	@for script in tests/cases/*/run.sh; do echo "case $$script"; sh $$script || exit 1; done

ci-function: $(foreach l,$(CI_LEVELS),function-$(l))
ci-flow: all
ci-gates: $(foreach l,$(CI_LEVELS),check-slack-$(l) early-$(l) check-floorplan-$(l)) check-cases

# The landing test: function checks, the flow at full size, then the gates on its result
ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) ci-gates
	@echo "CI PASS"
