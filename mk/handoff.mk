# Hand-off views

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_MODES    := func shift
HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_REPORTS  := check_setup.rpt setup_paths.rpt hold_paths.rpt slack.tsv clock_arrivals.tsv \
  $(foreach check,setup hold,$(foreach scope,u_lane0 u_lane1 u_lane2 u_lane3 u_adapt,$(check)_$(scope).rpt))

# Constraints of each level and mode with the port budgets' reference registers written out, from the
# layout in folder $(2) of level $(1)
define handoff_sdc_rules
$(BUILD)/$(2)/handoff_sdc.stamp: $(BUILD)/$(2)/final.odb $($(2)_final_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/handoff_sdc.tcl $(GRADE_FILE) \
	  $(foreach m,$(HANDOFF_MODES),constraints/$(1)/$(m).sdc) $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.spef $($(2)_final_VIEWS) \
	  -- $($(2)_GRADE)

$(foreach m,$(HANDOFF_MODES),$(BUILD)/$(2)/handoff_$(m).sdc) &: $(BUILD)/$(2)/handoff_sdc.stamp
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff sdc $(2): $$$$mode constraints"; \
	  LEVEL=$(1) GRADE=$($(2)_GRADE) $($(2)_VIEW_ENV) BUILD_DIR=$(BUILD)/$(2) SDC=constraints/$(1)/$$$$mode.sdc \
	    HANDOFF_SDC=$(BUILD)/$(2)/handoff_$$$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/handoff_sdc.tcl > $(BUILD)/$(2)/logs/handoff_sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$(2)/logs/handoff_sdc_$$$$mode.log; exit 1; }; \
	  grep -E '^flow:' $(BUILD)/$(2)/logs/handoff_sdc_$$$$mode.log | sed 's/^flow:/handoff sdc $(2):/'; \
	done
endef
$(foreach l,$(LEVELS),$(eval $(call handoff_sdc_rules,$(l),$(l))))

# Release 1.4's constraints are the grade's, from its own layouts (mk/grade.mk), and so are those of releases 1.4.1
# and 1.4.2; release 1.3.1 keeps release 1.0's for the partitions and takes the mended top's own
handoff_sdc_dir = $(if $(filter 1.4 1.4.1 1.4.2,$(RELEASE)),$(call level_dir,$(1)),$(if $(filter 1.3.1,$(RELEASE)),$(if $(filter slice,$(1)),$(SLICE_DIR),$(1)),$(1)))

# Every delivered file as SOURCE=NAME=STAMP, NAME within the hand-off folder and STAMP the content stamp of
# the step that made it, or 'commit' for a file taken from the repository
# In release 1.1 the lane's files come from the ECO, and the slice's GDS holds the ECO'd lane; in release 1.2
# every level's files come from its spare stage. The hand-off constraints stay those of release 1.0's layouts,
# whose clock trees and pins both releases keep.
# From release 1.4.2 each abstract also holds the level's own cuts at its pins (mk/crossing.mk)
handoff_lef = $(if $(filter 1.4.2,$(RELEASE)),$(BUILD)/$(call level_dir,$(1))/$(1)_cuts.lef=$(1)/$($(1)_TOP).lef=$(BUILD)/$(call level_dir,$(1))/$(1)_cuts.stamp,$(BUILD)/$(call level_dir,$(1))/$(1).lef=$(1)/$($(1)_TOP).lef=$(BUILD)/$(call level_dir,$(1))/views.stamp)
handoff_gds_dir = $(if $(filter slice,$(1)),$(SLICE_GDS_DIR),$(call level_dir,$(1)))
handoff_level = $(BUILD)/$(call handoff_gds_dir,$(1))/final.gds=$(1)/$($(1)_TOP).gds=$(BUILD)/$(call handoff_gds_dir,$(1))/gds.stamp \
  $(BUILD)/$(call level_dir,$(1))/final.v=$(1)/$($(1)_TOP).v=$(BUILD)/$(call level_dir,$(1))/final.stamp \
  $(BUILD)/$(call level_dir,$(1))/final.spef=$(1)/$($(1)_TOP).spef=$(BUILD)/$(call level_dir,$(1))/final.stamp \
  $(call handoff_lef,$(1)) \
  $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(call level_dir,$(1))/$(1)_$(c).lib=$(1)/$($(1)_TOP)_$(c).lib=$(BUILD)/$(call level_dir,$(1))/views.stamp) \
  $(foreach m,$(HANDOFF_MODES),$(BUILD)/$(call handoff_sdc_dir,$(1))/handoff_$(m).sdc=$(1)/$($(1)_TOP)_$(m).sdc=$(BUILD)/$(call handoff_sdc_dir,$(1))/handoff_sdc.stamp)
# The partitions' budget sets as the constraints give them for the release's grade, with the grade's period
# written in place of the file that holds it, so that each file reads alone
define handoff_budget_rules
$(BUILD)/budgets/$(1)_$(2).stamp: FORCE
	@scripts/stamp $$@ constraints/$(1)/$(2).sdc $(GRADE_FILE) scripts/resolve_grade.tcl -- $(RELEASE_GRADE)

$(BUILD)/budgets/$(1)_$(2).sdc: $(BUILD)/budgets/$(1)_$(2).stamp
	@GRADE=$(RELEASE_GRADE) $(TCLSH) scripts/resolve_grade.tcl constraints/$(1)/$(2).sdc $$@
endef
$(foreach p,$(PARTITIONS),$(foreach m,$(HANDOFF_MODES),$(eval $(call handoff_budget_rules,$(p),$(m)))))
handoff_budgets = $(foreach m,$(HANDOFF_MODES),$(BUILD)/budgets/$(1)_$(m).sdc=budgets/$($(1)_TOP)_$(m).sdc=$(BUILD)/budgets/$(1)_$(m).stamp)
FLAT_STAMP := $(FLAT_WORK)/inputs.stamp

HANDOFF_FILES := $(foreach l,$(LEVELS),$(call handoff_level,$(l))) \
  $(foreach p,$(PARTITIONS),$(call handoff_budgets,$(p))) doc/budgets.rst=budgets/budgets.rst=commit \
  $(foreach f,summary.tsv clock_skew.tsv port_budgets.tsv,$(FLAT_WORK)/$(f)=timing/$(f)=$(FLAT_STAMP)) \
  $(foreach s,$(HANDOFF_SESSIONS),$(foreach r,$(HANDOFF_REPORTS),$(FLAT_WORK)/$(s)/$(r)=timing/$(s)/$(r)=$(FLAT_STAMP)))
# Release 1.2 adds the spare map of each level, from its final layout
$(BUILD)/%_spare/spare_map.stamp: $(BUILD)/%_spare/final.odb FORCE
	@scripts/stamp $@ scripts/spare_map.py scripts/def_reader.py scripts/spare_plan.py flow/spares/mix.tsv \
	  flow/spares/levels.tsv $(BUILD)/$*_spare/final.def

$(BUILD)/%_spare/spare_map.tsv: $(BUILD)/%_spare/spare_map.stamp
	@python3 scripts/spare_map.py $* $(BUILD)/$*_spare/final.def $@

.SECONDARY: $(foreach l,$(SPARE_LEVELS),$(BUILD)/$(l)_spare/spare_map.stamp)

ifeq ($(RELEASE),1.2)
HANDOFF_FILES += $(foreach l,$(SPARE_LEVELS),$(BUILD)/$(l)_spare/spare_map.tsv=$(l)/$($(l)_TOP)_spares.tsv=$(BUILD)/$(l)_spare/spare_map.stamp)
endif

# Release 1.3 marks in the top's spare map the spares that the ECO uses, and lists the layers that changed
$(METAL_SLICE)/spare_map.stamp: $(METAL_SLICE)/final.odb FORCE
	@scripts/stamp $@ scripts/spare_map.py scripts/def_reader.py scripts/spare_plan.py flow/spares/mix.tsv \
	  flow/spares/levels.tsv $(METAL_PLAN) $(METAL_SLICE)/final.def

$(METAL_SLICE)/spare_map.tsv: $(METAL_SLICE)/spare_map.stamp
	@python3 scripts/spare_map.py slice --used $(METAL_PLAN) $(METAL_SLICE)/final.def $@

.SECONDARY: $(METAL_SLICE)/spare_map.stamp

ifeq ($(RELEASE),1.3)
HANDOFF_FILES += $(foreach l,lane adapt,$(BUILD)/$(l)_spare/spare_map.tsv=$(l)/$($(l)_TOP)_spares.tsv=$(BUILD)/$(l)_spare/spare_map.stamp) \
  $(METAL_SLICE)/spare_map.tsv=slice/$(slice_TOP)_spares.tsv=$(METAL_SLICE)/spare_map.stamp \
  $(METAL_SLICE)/changed_layers.tsv=slice/$(slice_TOP)_changed_layers.tsv=$(METAL_SLICE)/changed_layers.stamp
endif
# Release 1.4 gives the spare map of each of the grade's levels
$(foreach l,$(LEVELS),$(eval $(BUILD)/$(l)_g110_spare/spare_map.stamp: $(BUILD)/$(l)_g110_spare/final.odb FORCE))
$(foreach l,$(LEVELS),$(BUILD)/$(l)_g110_spare/spare_map.stamp):
	@scripts/stamp $@ scripts/spare_map.py scripts/def_reader.py scripts/spare_plan.py flow/spares/mix.tsv \
	  flow/spares/levels.tsv $(dir $@)final.def

$(foreach l,$(LEVELS),$(BUILD)/$(l)_g110_spare/spare_map.tsv): $(BUILD)/%_g110_spare/spare_map.tsv: $(BUILD)/%_g110_spare/spare_map.stamp
	@python3 scripts/spare_map.py $* $(BUILD)/$*_g110_spare/final.def $@

.SECONDARY: $(foreach l,$(LEVELS),$(BUILD)/$(l)_g110_spare/spare_map.stamp)

ifeq ($(RELEASE),1.4)
HANDOFF_FILES += $(foreach l,$(LEVELS),$(BUILD)/$(l)_g110_spare/spare_map.tsv=$(l)/$($(l)_TOP)_spares.tsv=$(BUILD)/$(l)_g110_spare/spare_map.stamp)
endif

# Releases 1.3.1, 1.4.1 and 1.4.2 give the spare maps of their partitions and of the mended top (mk/crossing.mk)
ifneq ($(filter 1.3.1 1.4.1 1.4.2,$(RELEASE)),)
HANDOFF_FILES += $(foreach l,$(LEVELS),$(BUILD)/$(call level_dir,$(l))/spare_map.tsv=$(l)/$($(l)_TOP)_spares.tsv=$(BUILD)/$(call level_dir,$(l))/spare_map.stamp)
endif
HANDOFF_BUILT := $(filter $(BUILD)/%,$(foreach f,$(HANDOFF_FILES),$(firstword $(subst =, ,$(f)))))

.PHONY: handoff

# The port budget report is redone here, since it takes a second; a failing report is delivered and marked so
handoff: $(filter-out $(FLAT_WORK)/%,$(HANDOFF_BUILT)) $(FLAT_WORK)/result
	@echo "handoff: port budgets from the flat timing in $(FLAT_WORK)"
	@GRADE=$(RELEASE_GRADE) BUILD=$(BUILD) FLAT_WORK=$(FLAT_WORK) $(TCLSH) scripts/port_budget_report.tcl > $(FLAT_WORK)/port_budgets.out 2>&1; \
	  echo $$? > $(FLAT_WORK)/port_budgets.result; tail -n 1 $(FLAT_WORK)/port_budgets.out
	@$(file > $(BUILD)/handoff.list,$(subst $(space),$(newline),$(HANDOFF_FILES)))
	@BUILD=$(BUILD) HANDOFF=$(HANDOFF) FLAT_WORK=$(FLAT_WORK) LEVELS="$(LEVELS)" RELEASE=$(RELEASE) \
	  REPORTS="lane=$(LANE_CONFIG) adapt=$(ADAPT_CONFIG) slice=$(SLICE_CONFIG)" \
	  FLAT_SESSIONS="$(HANDOFF_SESSIONS)" python3 scripts/handoff.py $(BUILD)/handoff.list

empty :=
space := $(empty) $(empty)
define newline


endef
