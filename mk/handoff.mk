# Hand-off views

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_MODES    := func shift
HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_REPORTS  := check_setup.rpt setup_paths.rpt hold_paths.rpt slack.tsv clock_arrivals.tsv \
  $(foreach check,setup hold,$(foreach scope,u_lane0 u_lane1 u_lane2 u_lane3 u_adapt,$(check)_$(scope).rpt))

# Every delivered file as SOURCE=NAME, NAME relative to the hand-off folder
handoff_level = $(BUILD)/$(1)/final.gds=$(1)/$($(1)_TOP).gds $(BUILD)/$(1)/final.v=$(1)/$($(1)_TOP).v \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)/$(mode).sdc=$(1)/$($(1)_TOP)_$(mode).sdc)
handoff_views = $(BUILD)/$(1)/$(1).lef=$(1)/$($(1)_TOP).lef \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib=$(1)/$($(1)_TOP)_$(c).lib) \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract_$(c).spef=$(1)/$($(1)_TOP)_$(c).spef)

HANDOFF_FILES := $(foreach l,$(LEVELS),$(call handoff_level,$(l)) $(call handoff_views,$(l))) \
  doc/budgets.rst=budgets.rst \
  $(FLAT_WORK)/summary.tsv=timing/summary.tsv $(FLAT_WORK)/clock_skew.tsv=timing/clock_skew.tsv \
  $(foreach s,$(HANDOFF_SESSIONS),$(foreach r,$(HANDOFF_REPORTS),$(FLAT_WORK)/$(s)/$(r)=timing/$(s)/$(r)))

.PHONY: handoff

handoff: $(foreach f,$(HANDOFF_FILES),$(firstword $(subst =, ,$(f)))) $(foreach s,$(HANDOFF_SESSIONS),$(FLAT_WORK)/$(s)/status)
	@rm -rf $(HANDOFF)

	@echo "handoff: checking the flat timing in $(FLAT_WORK)"
	@for session in $(HANDOFF_SESSIONS); do \
	  if [ "$$(cat $(FLAT_WORK)/$$session/status)" != 0 ]; then \
	    echo "handoff: FAIL, flat timing session $$session did not finish"; exit 1; \
	  fi; \
	done
	@for level in $(LEVELS); do \
	  if [ $(BUILD)/$$level/final.spef -nt $(FLAT_WORK)/summary.tsv ]; then \
	    echo "handoff: FAIL, the flat timing is older than $(BUILD)/$$level/final.spef"; exit 1; \
	  fi; \
	done

	@echo "handoff: copying $(words $(HANDOFF_FILES)) files into $(HANDOFF)"
	@for pair in $(HANDOFF_FILES); do \
	  source=$${pair%%=*}; \
	  name=$${pair#*=}; \
	  mkdir -p $$(dirname $(HANDOFF)/$$name); \
	  cp $$source $(HANDOFF)/$$name || { echo "handoff: FAIL, cannot copy $$source"; rm -rf $(HANDOFF); exit 1; }; \
	done

	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF), sha256 in MANIFEST"
