# Verification and gate targets

include tools/equiv.mk

.DEFAULT_GOAL := all

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CI_LEVELS    := lane adapt slice
ECO_CONFIGS  := lane_eco slice_eco
SPARE_CONFIGS := lane_spare adapt_spare slice_spare
METAL_CONFIGS := slice_metal
GRADE_CONFIGS := lane_g110 adapt_g110 slice_g110
CROSSING_CONFIGS := slice_crossing slice_crossing_g110
CI_CHECKS    ?= lock,design,bench,coverage,mutants

.PHONY: bench bench-random-start designs ci ci-function ci-flow ci-gates check-cases check-cases-all \
  $(foreach l,$(CI_LEVELS),signoff-$(l) function-$(l) early-$(l) check-floorplan-$(l) check-slack-$(l)) \
  $(foreach l,$(ECO_CONFIGS) $(SPARE_CONFIGS),signoff-$(l) function-$(l)) check-floorplan-lane_eco check-slack-lane_eco \
  $(foreach l,$(SPARE_CONFIGS) $(METAL_CONFIGS) $(GRADE_CONFIGS),check-floorplan-$(l) check-slack-$(l)) \
  $(foreach l,$(GRADE_CONFIGS) $(CROSSING_CONFIGS),signoff-$(l) function-$(l) check-floorplan-$(l) check-slack-$(l))

# Regenerate the design descriptions from the instance tree
designs:
	python3 scripts/design_files.py

# Run the release's slice testbench outside sign-off
bench: $(SOURCES)
	BENCH_DESIGN=$(SLICE_DESIGN) BENCH_BUILD=$(BENCH_BUILD) scripts/run_bench.sh

# The same runs from a random state of every register and memory before the first resets
bench-random-start: $(SOURCES)
	BENCH_RANDOM_START=1 BENCH_DESIGN=$(SLICE_DESIGN) BENCH_BUILD=$(BENCH_BUILD) scripts/run_bench.sh

# Long runs of the testbench outside sign-off, built once in a folder of their own and run side by side
BENCH_LONG_RUNS ?= tb/long_runs.txt
BENCH_LONG_JOBS ?= 4

.PHONY: bench-long
bench-long: $(SOURCES)
	BENCH_DESIGN=$(SLICE_DESIGN) BENCH_BUILD=$(BENCH_BUILD)_long BENCH_RUNS_FILE=$(BENCH_LONG_RUNS) \
	  BENCH_JOBS=$(BENCH_LONG_JOBS) scripts/run_bench.sh

# Whole sign-off of a level, on its layout. SIGNOFF_ARGS takes --record or --release.
SIGNOFF_ARGS ?=
signoff-lane signoff-adapt: signoff-%: $(BUILD)/%/final.gds
signoff-slice: $(BUILD)/slice/final.gds $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
signoff-lane_eco: $(ECO_LANE)/final.gds $(ECO_LANE)/synth.v $(ECO_COPY)/applied
signoff-slice_eco: $(ECO_SLICE)/final.gds $(ECO_LANE)/lane.lef $(BUILD)/adapt/final.gds $(ECO_COPY)/applied
signoff-lane_spare: $(SPARE_LANE)/final.gds $(ECO_LANE)/synth.v $(ECO_LANE)/final.def $(ECO_COPY)/applied
signoff-adapt_spare: $(SPARE_ADAPT)/final.gds $(BUILD)/adapt/synth.v $(BUILD)/adapt/final.def
signoff-slice_spare: $(SPARE_SLICE)/final.gds $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef $(BUILD)/slice/final.def \
  $(ECO_COPY)/applied
signoff-slice_metal: $(METAL_SLICE)/final.gds $(METAL_SLICE)/synth.v $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef \
  $(SPARE_SLICE)/final.def $(METAL_COPY)/applied
signoff-lane_g110: $(GRADE_LANE)/final.gds $(BUILD)/lane_g110/synth.v $(SPARE_LANE)/final.def $(METAL_COPY)/applied
signoff-adapt_g110: $(GRADE_ADAPT)/final.gds $(BUILD)/adapt_g110/synth.v $(SPARE_ADAPT)/final.def $(METAL_COPY)/applied
signoff-slice_g110: $(GRADE_SLICE)/final.gds $(BUILD)/slice_g110/synth.v $(GRADE_LANE)/lane.lef $(GRADE_ADAPT)/adapt.lef \
  $(METAL_SLICE)/final.def $(METAL_COPY)/applied
signoff-slice_crossing: $(BUILD)/slice_crossing_spare/final.gds $(BUILD)/slice_crossing/synth.v $(SPARE_LANE)/lane.lef \
  $(SPARE_ADAPT)/adapt.lef $(SPARE_SLICE)/final.def $(BUILD)/eco_crossing/applied
signoff-slice_crossing_g110: $(BUILD)/slice_crossing_g110_spare/final.gds $(BUILD)/slice_crossing_g110/synth.v \
  $(GRADE_LANE)/lane.lef $(GRADE_ADAPT)/adapt.lef $(GRADE_SLICE)/final.def $(BUILD)/eco_crossing/applied
$(foreach l,$(CI_LEVELS) $(ECO_CONFIGS) $(SPARE_CONFIGS) $(METAL_CONFIGS) $(GRADE_CONFIGS) $(CROSSING_CONFIGS),signoff-$(l)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Function checks of a level in a folder of their own. Mutants are drawn over every module of the slice,
# partitions included, so the partitions' runs leave them out.
function-lane function-adapt function-lane_eco function-lane_spare function-adapt_spare function-lane_g110 function-adapt_g110: \
  CI_CHECKS = lock,design,bench,coverage
$(foreach l,$(ECO_CONFIGS) lane_spare slice_spare,function-$(l)): $(ECO_COPY)/applied
$(foreach l,$(METAL_CONFIGS) $(GRADE_CONFIGS),function-$(l)): $(METAL_COPY)/applied
$(foreach l,$(CROSSING_CONFIGS),function-$(l)): $(BUILD)/eco_crossing/applied
$(foreach l,$(CI_LEVELS) $(ECO_CONFIGS) $(SPARE_CONFIGS) $(METAL_CONFIGS) $(GRADE_CONFIGS) $(CROSSING_CONFIGS),function-$(l)): function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function_$*

# Constraints and taps of a placed level
$(foreach l,$(CI_LEVELS) $(GRADE_CONFIGS) $(CROSSING_CONFIGS),early-$(l)): early-%: $(BUILD)/%/place.odb
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early_$*

# Floorplan and scan targets of a placed level
$(foreach l,$(CI_LEVELS),check-floorplan-$(l)): check-floorplan-%: $(BUILD)/%/place.odb
	@LEVEL=$* DEF=$(BUILD)/$*/place.def START_DEF=$(BUILD)/$*/scan.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The ECO'd lane on its final layout, which holds release 1.0's placement and the new cells
check-floorplan-lane_eco: $(ECO_LANE)/final.odb $(BUILD)/lane/scan.odb
	@LEVEL=lane DEF=$(ECO_LANE)/final.def START_DEF=$(BUILD)/lane/scan.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The spare levels on their final layouts, against the scan stage of the layout they start from
check-floorplan-lane_spare: $(SPARE_LANE)/final.odb $(BUILD)/lane/scan.odb
check-floorplan-adapt_spare: $(SPARE_ADAPT)/final.odb $(BUILD)/adapt/scan.odb
check-floorplan-slice_spare: $(SPARE_SLICE)/final.odb $(BUILD)/slice/scan.odb
$(foreach l,$(SPARE_CONFIGS),check-floorplan-$(l)): check-floorplan-%_spare:
	@LEVEL=$* DEF=$(BUILD)/$*_spare/final.def START_DEF=$(BUILD)/$*/scan.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The ECO'd top of release 1.3, which holds release 1.2's placement
check-floorplan-slice_metal: $(METAL_SLICE)/final.odb $(BUILD)/slice/scan.odb
	@LEVEL=slice DEF=$(METAL_SLICE)/final.def START_DEF=$(BUILD)/slice/scan.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The grade's levels on their final layouts, against the scan stage of their own flow
$(foreach l,$(GRADE_LEVELS),$(eval check-floorplan-$(l)_g110: $(BUILD)/$(l)_g110_spare/final.odb $(BUILD)/$(l)_g110/scan.odb))
$(foreach l,$(GRADE_CONFIGS),check-floorplan-$(l)): check-floorplan-%_g110:
	@LEVEL=$* GRADE=g110 DEF=$(BUILD)/$*_g110_spare/final.def START_DEF=$(BUILD)/$*_g110/scan.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The mended tops on their final layouts, against the scan stage of their own flow
$(foreach l,$(CROSSING_CONFIGS),$(eval check-floorplan-$(l): $(BUILD)/$(l)_spare/final.odb $(BUILD)/$(l)/scan.odb))
$(foreach l,$(CROSSING_CONFIGS),check-floorplan-$(l)): check-floorplan-%:
	@LEVEL=slice GRADE=$($*_GRADE) DEF=$(BUILD)/$*_spare/final.def START_DEF=$(BUILD)/$*/scan.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Slack of a level's last stage against signoff/pending
CI_LAST_STAGE ?= final
$(foreach l,$(CI_LEVELS) lane_eco $(SPARE_CONFIGS) $(METAL_CONFIGS),check-slack-$(l)): check-slack-%:
	@scripts/check_slack.sh $* $(CI_LAST_STAGE)

# The grade's levels after their spare stage
$(foreach l,$(GRADE_LEVELS),$(eval check-slack-$(l)_g110: $(BUILD)/$(l)_g110_spare/final.odb))
$(foreach l,$(GRADE_CONFIGS),check-slack-$(l)): check-slack-%:
	@REPORT=$(BUILD)/$*_spare/reports/final.timing scripts/check_slack.sh $* final

# The mended tops after their spare stage
$(foreach l,$(CROSSING_CONFIGS),$(eval check-slack-$(l): $(BUILD)/$(l)_spare/final.odb))
$(foreach l,$(CROSSING_CONFIGS),check-slack-$(l)): check-slack-%:
	@REPORT=$(BUILD)/$*_spare/reports/final.timing scripts/check_slack.sh $* final

# Each own check fails on its bad input. The slow cases take a flat timing run, an equivalence proof, a GDS, a
# testbench build or the long runs each, so only check-cases-all runs them.
SLOW_CASES := bench_crossing_release_rtl bench_abandoned_access_release_rtl flat_short_period flat_unclocked_register port_budget_tightened eco_netlist_against_release_rtl top_changed \
  bench_llr_range_release_rtl stat_count_carry_mutant epoch_clamp_off metal_netlist_against_release_rtl bench_lockstep_release_rtl \
  gds_cell_moved bench_lockstep_release_netlist gds_gap_under_rule
# Cases that each release added; an earlier release runs the cases that it had, since the later ones read
# files that only a later release's steps build. CASES_AFTER_<release> holds the cases of every later release.
CASES_1_1 := eco_netlist_against_release_rtl top_changed bench_llr_range_release_rtl stat_count_carry_mutant \
  epoch_clamp_off formal_count_31_bits formal_stat_count_carry_lost
CASES_1_2 := spare_in_scan_chain spare_group_in_channel flat_unclocked_register
CASES_1_3 := spare_used_off_plan metal_netlist_against_release_rtl gds_cell_moved bench_lockstep_release_rtl \
  bench_lockstep_release_netlist
CASES_1_4 := formal_lockstep_clear_wins formal_lockstep_lane_early
CASES_CROSSING := bench_abandoned_access_release_rtl bench_crossing_release_rtl route_gate_violation
CASES_1_4_2 := gds_gap_under_rule
CASES_AFTER_1.0 = $(CASES_1_1) $(CASES_AFTER_1.1)
CASES_AFTER_1.1 = $(CASES_1_2) $(CASES_AFTER_1.2)
CASES_AFTER_1.2 = $(CASES_1_3) $(CASES_AFTER_1.3)
CASES_AFTER_1.3 = $(CASES_1_4) $(CASES_AFTER_1.4)
CASES_AFTER_1.4 = $(CASES_CROSSING) $(CASES_1_4_2)
# Releases 1.3.1, 1.4.1 and 1.4.2 leave out the cases of release 1.3's metal ECO checks, which they do not run
CASES_AFTER_1.4.2 := spare_used_off_plan metal_netlist_against_release_rtl gds_cell_moved
CASES_AFTER_1.3.1 := $(CASES_AFTER_1.4.2) $(CASES_1_4_2)
CASES_AFTER_1.4.1 := $(CASES_AFTER_1.3.1)
CASES_LATER := $(CASES_AFTER_$(RELEASE))
CASES       = $(filter-out $(foreach c,$(CASES_LATER),tests/cases/$(c)/run.sh),$(sort $(wildcard tests/cases/*/run.sh)))
run_cases = failed=""; \
	for script in $(1); do \
	  echo "case $$script"; \
	  GRADE=$(RELEASE_GRADE) PLATFORM_DIR=$(PLATFORM_DIR) FLAT_WORK=$(FLAT_WORK) sh $$script || failed="$$failed $$(basename $$(dirname $$script))"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECK CASES FAIL:$$failed"; exit 1; fi; \
	echo "CHECK CASES PASS: $(words $(1)) cases"

check-cases:
	@$(call run_cases,$(filter-out $(foreach c,$(SLOW_CASES),tests/cases/$(c)/run.sh),$(CASES)))
	@echo "check-cases: left to check-cases-all: $(SLOW_CASES)"

check-cases-all:
	@$(call run_cases,$(CASES))

# Slow cases that the landing test runs beside the fast ones: the lockstep test's of release 1.3 and the
# crossing's
LANDING_CASES := bench_lockstep_release_rtl bench_lockstep_release_netlist bench_abandoned_access_release_rtl
.PHONY: check-cases-landing
check-cases-landing:
	@$(call run_cases,$(foreach c,$(LANDING_CASES),tests/cases/$(c)/run.sh))

ci-function: $(foreach l,$(CI_LEVELS) $(ECO_CONFIGS),function-$(l))
# Release 1.0's flow and the ECOs after it that the current releases build on, the grade's flow beside them, and
# the mended tops of both grades. Release 1.3's metal ECO is left out: no current release uses its layout.
ci-flow: all eco spares grade crossing
ci-gates: $(foreach l,$(CI_LEVELS),check-slack-$(l) early-$(l) check-floorplan-$(l)) check-slack-lane_eco equiv equiv-lane_eco \
  $(foreach l,$(SPARE_CONFIGS),check-slack-$(l) check-floorplan-$(l) equiv-$(l)) \
  $(foreach l,$(GRADE_CONFIGS) $(CROSSING_CONFIGS),check-slack-$(l) early-$(l) check-floorplan-$(l) equiv-$(l)_spare) \
  check-spares checks check-cases check-cases-landing bench-random-start formal bench-long bench-lockstep bench-crossing check-route

# The landing test in two tracks side by side: the slice's function checks, whose mutants take longest, and
# the flow followed by the partitions' function checks and the gates on the flow's result. Each track keeps
# about half of the cores busy, and the flow's thread count stays as in a whole run, so that it repeats.
CI_FLOW_JOBS     ?= 3
CI_SIGNOFF_JOBS  ?= 4
ci_timed = start=$$(date +%s); echo "ci: $(1) started at $$(date -u +%H:%M:%S)"; \
  $(2); status=$$?; echo "ci: $(1) $$( [ $$status -eq 0 ] && echo passed || echo FAILED ) in $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: ci-track-function ci-track-flow
ci:
	@$(call ci_timed,the whole landing test,$(MAKE) -j 2 --output-sync=target ci-track-function ci-track-flow)
	@echo "CI PASS"

ci-track-function:
	@$(call ci_timed,function checks of slice,$(MAKE) function-slice)
	@$(call ci_timed,function checks of release 1.4.2's slice,$(MAKE) function-slice_crossing_g110)

ci-track-flow:
	@$(call ci_timed,flow,$(MAKE) -j 2 ci-flow)
	@$(call ci_timed,function checks of lane and adapt of releases 1.0 and 1.4,$(MAKE) -j 4 --output-sync=target SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) function-lane function-adapt function-lane_g110 function-adapt_g110)
	@$(call ci_timed,gates,$(MAKE) -j $(CI_FLOW_JOBS) --output-sync=target SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) ci-gates)

# Own checks beside sign-off, on the stage that sign-off reads
CHECK_STAGE ?= final

.PHONY: checks check-reset-x check-exchange $(foreach l,$(CI_LEVELS),check-scan-$(l) check-slvt-$(l))

checks: $(foreach l,$(CI_LEVELS),check-scan-$(l) check-slvt-$(l)) check-reset-x check-exchange

# Scan shift through every chain of a level; the top's run takes in both partitions' netlists
check-scan-lane: $(BUILD)/$(LANE_DIR)/$(CHECK_STAGE).odb
check-scan-adapt: $(BUILD)/$(ADAPT_DIR)/$(CHECK_STAGE).odb
check-scan-lane check-scan-adapt: check-scan-%:
	@BUILD=$(BUILD) SCAN_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_RUN="$(OPENROAD_RUN)" \
	  scripts/check_scan_shift $*

check-scan-slice: $(foreach l,$(CI_LEVELS),$(BUILD)/$(call level_dir,$(l))/$(CHECK_STAGE).odb)
	@BUILD=$(BUILD) SCAN_STAGE=$(CHECK_STAGE) PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD_RUN="$(OPENROAD_RUN)" \
	  scripts/check_scan_shift slice

# SLVT share of a level's layout
# A level of a later release has only its final layout
$(foreach l,$(CI_LEVELS),$(eval check-slvt-$(l): $(BUILD)/$(call level_dir,$(l))/$(CHECK_STAGE).odb))
$(foreach l,$(CI_LEVELS),check-slvt-$(l)): check-slvt-%:
	@BUILD=$(BUILD) scripts/check_slvt $* $(if $(filter-out $*,$(call level_dir,$*)),$(BUILD)/$(call level_dir,$*)/final.def)

# Four-state reset run and exchange latency of the slice RTL
check-reset-x: $(SOURCES)
	@BUILD=$(BUILD) DESIGN=$(SLICE_DESIGN) SIM_RUN="$(SIM_RUN)" scripts/check_reset_x

check-exchange: $(SOURCES)
	@BUILD=$(BUILD) DESIGN=$(SLICE_DESIGN) scripts/check_exchange_latency

# Static drop of the top and the worst partition together, from the levels' sign-off reports
.PHONY: check-ir-split
check-ir-split:
	@BUILD=$(BUILD) scripts/check_ir_split lane=$(BUILD)/signoff/$(LANE_CONFIG)/report.json adapt=$(BUILD)/signoff/$(ADAPT_CONFIG)/report.json \
	  slice=$(BUILD)/signoff/$(SLICE_CONFIG)/report.json

# Every level from its sources to GDS, sign-off of every level, then the own checks. Each step runs even
# when an earlier one failed, as far as its inputs can be built, and the failed steps are listed at the end.
# Steps joined by + run side by side, in the order of the groups.
ifeq ($(RELEASE),1.0)
SIGNOFF_STEPS ?= all signoff-lane+signoff-adapt signoff-slice \
  check-floorplan-lane+check-floorplan-adapt+check-floorplan-slice+checks+equiv+flat-timing+bench-random-start \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.1)
SIGNOFF_STEPS ?= all eco signoff-lane_eco+signoff-adapt signoff-slice_eco \
  check-floorplan-lane_eco+check-floorplan-adapt+check-floorplan-slice+checks+equiv-lane_eco+equiv-adapt+equiv-slice+flat-timing+bench-random-start+check-top-unchanged+formal+bench-long \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.2)
SIGNOFF_STEPS ?= all eco spares signoff-lane_spare+signoff-adapt_spare signoff-slice_spare \
  check-floorplan-lane_spare+check-floorplan-adapt_spare+check-floorplan-slice_spare+checks+equiv-lane_spare+equiv-adapt_spare+equiv-slice_spare+flat-timing+bench-random-start+check-spares+formal+bench-long \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.3)
SIGNOFF_STEPS ?= all eco spares metal-eco signoff-lane_spare+signoff-adapt_spare signoff-slice_metal \
  check-floorplan-lane_spare+check-floorplan-adapt_spare+check-floorplan-slice_metal+checks+equiv-lane_spare+equiv-adapt_spare+equiv-slice_metal+flat-timing+bench-random-start+check-spares+check-gds-layers+formal+bench-long+bench-lockstep \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.3.1)
# The mended top at 1.05 GHz beside release 1.3's partitions, which are release 1.2's
SIGNOFF_STEPS ?= all eco spares crossing-g105 signoff-lane_spare+signoff-adapt_spare signoff-slice_crossing \
  check-floorplan-lane_spare+check-floorplan-adapt_spare+check-floorplan-slice_crossing+checks+equiv-lane_spare+equiv-adapt_spare+equiv-slice_crossing_spare+flat-timing+bench-random-start+check-spares+formal+bench-long+bench-lockstep+bench-crossing \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.4.1)
# The mended top at 1.10 GHz beside release 1.4's partitions; release 1.4's top is the start of its frozen
# footprint check, and release 1.2's partitions are those of the partitions' checks
SIGNOFF_STEPS ?= all+grade eco spares crossing-g110 signoff-lane_g110+signoff-adapt_g110 signoff-slice_crossing_g110 \
  check-floorplan-lane_g110+check-floorplan-adapt_g110+check-floorplan-slice_crossing_g110+checks+equiv-lane_g110_spare+equiv-adapt_g110_spare+equiv-slice_crossing_g110_spare+flat-timing+bench-random-start+check-spares+formal+bench-long+bench-lockstep+bench-crossing \
  port-budgets+check-ir-split check-cases-all
else ifeq ($(RELEASE),1.4.2)
# Release 1.4.1's steps, with its top routed against the partitions' cuts, and the gaps over each whole GDS
SIGNOFF_STEPS ?= all+grade eco spares crossing-g110 signoff-lane_g110+signoff-adapt_g110 signoff-slice_crossing_g110 \
  check-floorplan-lane_g110+check-floorplan-adapt_g110+check-floorplan-slice_crossing_g110+checks+equiv-lane_g110_spare+equiv-adapt_g110_spare+equiv-slice_crossing_g110_spare+flat-timing+bench-random-start+check-spares+formal+bench-long+bench-lockstep+bench-crossing+check-gaps \
  port-budgets+check-ir-split check-cases-all
else
# The grade's flow needs only the patched sources, so it runs beside release 1.0's, and release 1.3's layouts are
# the starts of its frozen footprint checks
SIGNOFF_STEPS ?= all+grade eco spares metal-eco signoff-lane_g110+signoff-adapt_g110 signoff-slice_g110 \
  check-floorplan-lane_g110+check-floorplan-adapt_g110+check-floorplan-slice_g110+checks+equiv-lane_g110_spare+equiv-adapt_g110_spare+equiv-slice_g110_spare+flat-timing+bench-random-start+check-spares+formal+bench-long+bench-lockstep \
  port-budgets+check-ir-split check-cases-all
endif
SIGNOFF_STEP_LOG ?= $(BUILD)/signoff_steps.tsv
SIGNOFF_RUN      ?= $(BUILD)/signoff_run.txt
SIGNOFF_STEP_LEVELS = $(patsubst signoff-%,%,$(filter $(addprefix signoff-,$(CI_LEVELS) $(ECO_CONFIGS) $(SPARE_CONFIGS) $(METAL_CONFIGS) $(GRADE_CONFIGS) $(CROSSING_CONFIGS)),$(subst +, ,$(SIGNOFF_STEPS))))

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD)
	@rm -f $(foreach l,$(SIGNOFF_STEP_LEVELS),$(BUILD)/signoff/$(l)/report.json)
	@printf 'step\tresult\tseconds\n' > $(SIGNOFF_STEP_LOG)
	@commit=$$(git rev-parse --short=7 HEAD); \
	[ -z "$$(git status --porcelain --untracked-files=no)" ] || commit="$$commit+changes"; \
	printf 'commit=%s\nstarted=%s\narguments=%s\n' $$commit $$(date -u +%Y-%m-%dT%H:%M:%SZ) "$(SIGNOFF_ARGS)" > $(SIGNOFF_RUN)
	@for group in $(SIGNOFF_STEPS); do \
	  for step in $$(echo $$group | tr + ' '); do \
	    ( echo "signoff step $$step: started at $$(date -u +%H:%M:%S)"; \
	      start=$$(date +%s); \
	      if $(MAKE) -k $$step; then result=pass; else result=FAIL; fi; \
	      printf '%s\t%s\t%s\n' $$step $$result $$(( $$(date +%s) - start )) >> $(SIGNOFF_STEP_LOG); \
	      echo "signoff step $$step: $$result" ) & \
	  done; \
	  wait; \
	done
	@echo "signoff steps (step, result, seconds):"
	@sed 1d $(SIGNOFF_STEP_LOG) | sed 's/^/  /'
	@failed=$$(awk -F '\t' 'NR > 1 && $$2 != "pass" { printf " %s", $$1 }' $(SIGNOFF_STEP_LOG)); \
	for level in $(SIGNOFF_STEP_LEVELS); do \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    $(BUILD)/signoff/$$level/report.json 2>/dev/null || echo "no report"); \
	  echo "  sign-off verdict of $$level: $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$level:$$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "result=FAIL:$$failed" >> $(SIGNOFF_RUN); echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi
	@echo "result=PASS" >> $(SIGNOFF_RUN)
	@echo "MAKE SIGNOFF PASS: every step passed and every level gave SIGNOFF PASS"

# Flat timing of the slice with every partition instance, and the partitions' port budgets against it
STA_RUN      ?= sta -no_splash -exit
FLAT_WORK    ?= $(BUILD)/checks/flat
FLAT_JOBS    ?= 2
FLAT_THREADS ?= 2

.PHONY: flat-timing port-budgets

# The run is redone when a netlist, parasitics, constraint or script changes, and keeps its result and log,
# so that the hand-off can take its reports without timing again
FLAT_LAYOUT := $(foreach l,$(CI_LEVELS),$(BUILD)/$(call level_dir,$(l))/final.v $(BUILD)/$(call level_dir,$(l))/final.spef)
FLAT_INPUTS := scripts/flat_timing scripts/flat_timing.tcl scripts/check_clock_skew \
  constraints/slice/func.sdc constraints/slice/shift.sdc $(GRADE_FILE) $(FLAT_LAYOUT)

$(FLAT_WORK)/inputs.stamp: $(FLAT_LAYOUT) FORCE
	@scripts/stamp $@ $(FLAT_INPUTS) -- $(FLAT_JOBS) $(FLAT_THREADS) $(LANE_DIR) $(ADAPT_DIR) $(SLICE_DIR) $(RELEASE_GRADE)

$(FLAT_WORK)/result: $(FLAT_WORK)/inputs.stamp
	@{ GRADE=$(RELEASE_GRADE) BUILD=$(BUILD) FLAT_WORK=$(FLAT_WORK) FLAT_JOBS=$(FLAT_JOBS) FLAT_THREADS=$(FLAT_THREADS) \
	  STA_RUN="$(STA_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing; echo $$? > $@.new; } \
	  | tee $(FLAT_WORK)/check.log
	@mv $@.new $@

flat-timing: $(FLAT_WORK)/result
	@if [ "$$(cat $<)" = 0 ]; then echo "flat timing: passed, log in $(FLAT_WORK)/check.log"; \
	else echo "flat timing: FAILED, log in $(FLAT_WORK)/check.log"; exit 1; fi

# Reads the arrivals of the last flat-timing run, so run that first
port-budgets:
	@GRADE=$(RELEASE_GRADE) BUILD=$(BUILD) FLAT_WORK=$(FLAT_WORK) $(TCLSH) scripts/port_budget_report.tcl
