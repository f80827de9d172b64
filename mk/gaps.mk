# Cut and short-edge gaps over the whole GDS of each level of the release, from release 1.4.2 on

GAP_LEVELS := lane adapt slice
gap_config = $(if $(filter lane,$(1)),$(LANE_CONFIG),$(if $(filter adapt,$(1)),$(ADAPT_CONFIG),$(SLICE_CONFIG)))
gap_gds    = $(BUILD)/$(if $(filter slice,$(1)),$(SLICE_GDS_DIR),$(call level_dir,$(1)))/final.gds

.PHONY: check-gaps $(addprefix check-gaps-,$(GAP_LEVELS))

check-gaps: $(addprefix check-gaps-,$(GAP_LEVELS))

# Each level's GDS, made first; every gap found is written beside the check's log
$(foreach l,$(GAP_LEVELS),$(eval check-gaps-$(l): $(call gap_gds,$(l))))
$(addprefix check-gaps-,$(GAP_LEVELS)): check-gaps-%:
	@mkdir -p $(BUILD)/checks/gaps
	@NAME=$(call gap_config,$*) GDS=$(call gap_gds,$*) REPORT=$(BUILD)/checks/gaps/$(call gap_config,$*).txt \
	  $(KLAYOUT_RUN) scripts/check_gaps.py
