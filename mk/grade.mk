# Release 1.4: the 1.10 GHz speed grade of release 1.3, laid out again from synthesis in release 1.3's outlines


# Core period that synthesis aims at: the grade's own, but the 1.05 GHz grade's for the lane, whose netlist at
# 909 ps starts at 64.0% in the frozen outline, over the floorplan's 63.0% (implementation notes, section Speed
# grade 1.10 GHz)
lane_g110_SYNTH_GRADE  ?= g105
adapt_g110_SYNTH_GRADE ?= g110
slice_g110_SYNTH_GRADE ?= g110

# Sources: release 1.3's patched copy, with the patches of releases 1.1 and 1.3, for every level
$(METAL_COPY)/lane.f: $(METAL_COPY)/applied flow/lane/rtl.f
	@sed -e 's|^rtl/|$(METAL_COPY)/rtl/|' flow/lane/rtl.f > $@

$(METAL_COPY)/adapt.f: $(METAL_COPY)/applied flow/adapt/rtl.f
	@sed -e 's|^rtl/|$(METAL_COPY)/rtl/|' flow/adapt/rtl.f > $@

# Each level's flow from synthesis to the routed layout, in its own folder and at the grade's period
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_TOP        := $($(l)_TOP)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_MACROS     := $($(l)_MACROS)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_BLACKBOXES := $($(l)_BLACKBOXES)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_FILES      := $(METAL_COPY)/$(l).f))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_SDC        := $($(l)_SDC)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_GRADE      := g110))
$(foreach l,$(GRADE_LEVELS),$(eval $(BUILD)/$(l)_g110/synth.stamp: $(METAL_COPY)/$(l).f))

# The top's stages time the grade's spare partitions
GRADE_PARTITION_VIEWS := $(call spare_views,$(GRADE_LANE),$(GRADE_ADAPT))
GRADE_VIEW_ENV        := LANE_VIEW_DIR=$(GRADE_LANE) ADAPT_VIEW_DIR=$(GRADE_ADAPT)
$(foreach s,$(STAGES),$(eval slice_g110_$(s)_VIEWS := $(GRADE_PARTITION_VIEWS)))
slice_g110_VIEW_ENV := $(GRADE_VIEW_ENV)

$(foreach l,$(GRADE_LEVELS),$(eval $(call synth_rules,$(l)_g110)))
$(foreach l,$(GRADE_LEVELS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(l)_g110,$(s)))))

# Spare cells of release 1.2's plan on each routed level, then views and GDS
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_START    := $(BUILD)/$(l)_g110))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_GRADE    := g110))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_VIEW_ENV := $(GRADE_VIEW_ENV)))
slice_g110_spare_VIEWS  := $(GRADE_PARTITION_VIEWS)
slice_g110_spare_BLOCKS := $(GRADE_LANE)/final.gds $(GRADE_ADAPT)/final.gds
slice_g110_spare_LEFS   := $(GRADE_LANE)/lane.lef $(GRADE_ADAPT)/adapt.lef

$(foreach l,$(GRADE_LEVELS),$(eval $(call spare_rules,$(l),$(l)_g110_spare)))
$(foreach l,$(GRADE_LEVELS),$(eval $(call spare_views_rules,$(l),$(l)_g110_spare)))
$(foreach l,$(GRADE_LEVELS),$(eval $(call spare_gds_rules,$(l),$(l)_g110_spare)))

# Hand-off constraints from each level's final layout
slice_g110_spare_final_VIEWS := $(GRADE_PARTITION_VIEWS)
$(foreach l,$(GRADE_LEVELS),$(eval $(call handoff_sdc_rules,$(l),$(l)_g110_spare)))

# Equivalence of each routed level with the patched RTL
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_TOP             := $($(l)_TOP)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_MACROS          := $($(l)_MACROS)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_BLACKBOXES      := $($(l)_BLACKBOXES)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_FILES           := $(METAL_COPY)/$(l).f))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_EQUIV_CLOCKS    := $($(l)_EQUIV_CLOCKS)))
$(foreach l,$(GRADE_LEVELS),$(eval $(l)_g110_spare_EQUIV_CONSTANTS := $($(l)_EQUIV_CONSTANTS)))
$(foreach l,$(GRADE_LEVELS),$(eval $(call equiv_rules,$(l)_g110_spare)))

.PHONY: grade grade-place
grade: $(foreach l,$(GRADE_LEVELS),$(l)_g110_spare-gds $(l)_g110_spare-views)
grade-place: lane_g110-place adapt_g110-place

# Worst path of each path class, for the grade's plan: at placement, the grade's levels at 909 ps and release
# 1.0's, from which release 1.3 descends, at 952 ps; on the final layouts, the grade's and release 1.3's
GRADE_PATH_LEVELS := lane_g110 adapt_g110 slice_g110 lane adapt slice
GRADE_FINAL_LEVELS := lane_g110_spare adapt_g110_spare slice_g110_spare lane_spare adapt_spare slice_metal
slice_spare_GRADE :=
slice_metal_VIEW_ENV := LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT)
.PHONY: grade-paths $(addprefix paths-,$(GRADE_PATH_LEVELS) $(GRADE_FINAL_LEVELS))
grade-paths: $(addprefix paths-,$(GRADE_PATH_LEVELS) $(GRADE_FINAL_LEVELS))
$(foreach l,$(GRADE_PATH_LEVELS),$(eval paths-$(l): $(BUILD)/$(l)/place.odb))
$(foreach l,$(GRADE_FINAL_LEVELS),$(eval paths-$(l): $(BUILD)/$(l)/final.odb))
$(addprefix paths-,$(GRADE_PATH_LEVELS) $(GRADE_FINAL_LEVELS)): paths-%:
	@LEVEL=$(call level_of,$*) BUILD_DIR=$(BUILD)/$* STAGE=$(if $(filter $*,$(GRADE_FINAL_LEVELS)),final,place) GRADE=$($*_GRADE) \
	  SDC=$($(call level_of,$*)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) $($*_VIEW_ENV) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) scripts/path_classes.tcl > $(BUILD)/$*/logs/path_classes.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/path_classes.log; exit 1; }
	@grep -E '^classes:' $(BUILD)/$*/logs/path_classes.log | sed 's/^classes:/paths $*:/'
