# Release 1.2: spare cells in every level, placed on release 1.1's routed layouts

SPARE_SCRIPTS := flow/common/spares.tcl flow/common/bands.tcl flow/spares/mix.tsv flow/spares/levels.tsv

# Start of each level: release 1.1's lane, and release 1.0's adapt and top, which release 1.1 keeps
lane_spare_START  := $(ECO_LANE)
adapt_spare_START := $(BUILD)/adapt
slice_spare_START := $(BUILD)/slice

# Views of the spare partitions, which the top's stages time
spare_views = $(1)/lane.lef $(foreach c,$(VIEW_CORNERS),$(1)/lane_$(c).lib) $(2)/adapt.lef $(foreach c,$(VIEW_CORNERS),$(2)/adapt_$(c).lib)
SPARE_PARTITION_VIEWS := $(call spare_views,$(SPARE_LANE),$(SPARE_ADAPT))
slice_spare_VIEWS := $(SPARE_PARTITION_VIEWS)
$(foreach l,$(SPARE_LEVELS),$(eval $(l)_spare_VIEW_ENV := LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT)))

# Sources of each spare level, for synthesis and the equivalence checks: the lane is release 1.1's patched RTL
lane_spare_TOP         := $(lane_TOP)
lane_spare_MACROS      := $(lane_MACROS)
lane_spare_BLACKBOXES  := $(lane_BLACKBOXES)
lane_spare_FILES       := $(ECO_COPY)/lane.f
adapt_spare_TOP        := $(adapt_TOP)
adapt_spare_MACROS     := $(adapt_MACROS)
adapt_spare_BLACKBOXES := $(adapt_BLACKBOXES)
adapt_spare_FILES      := $(adapt_FILES)
slice_spare_TOP        := $(slice_TOP)
slice_spare_MACROS     := $(slice_MACROS)
slice_spare_BLACKBOXES := $(slice_BLACKBOXES)
slice_spare_FILES      := $(slice_FILES)
$(foreach l,$(SPARE_LEVELS),$(eval $(l)_spare_EQUIV_CLOCKS := $($(l)_EQUIV_CLOCKS)))
$(foreach l,$(SPARE_LEVELS),$(eval $(l)_spare_EQUIV_CONSTANTS := $($(l)_EQUIV_CONSTANTS)))

.PHONY: spares $(foreach l,$(SPARE_LEVELS),$(l)_spare-final $(l)_spare-gds $(l)_spare-views)

# The spare stage of a level, on its start's routed database and parasitics
define spare_rules
# $(1) is the level and $(2) its spare folder
$(BUILD)/$(2)/final.stamp: $($(2)_START)/final.odb $($(2)_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl $(SPARE_SCRIPTS) $($(1)_SDC) $(GRADE_FILE) \
	  $($(2)_START)/final.odb $($(2)_START)/final.spef $($(2)_VIEWS)

$(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.def $(BUILD)/$(2)/final.v $(BUILD)/$(2)/final.spef &: \
  $(BUILD)/$(2)/final.stamp
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "spare $(1): spare cells on $($(2)_START)/final.odb"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) SPARE_START_DIR=$($(2)_START) SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  GRADE=$($(2)_GRADE) $($(2)_VIEW_ENV) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) flow/common/spares.tcl > $(BUILD)/$(2)/logs/spare.log 2>&1 \
	  || { tail -40 $(BUILD)/$(2)/logs/spare.log; rm -f $(BUILD)/$(2)/final.odb; exit 1; }; \
	grep -E '^(flow|spare):' $(BUILD)/$(2)/logs/spare.log | sed 's/^/spare $(1): /'; \
	echo "spare $(1): done in $$$$(( $$$$(date +%s) - start )) s"

$(2)-final: $(BUILD)/$(2)/final.odb
endef

# Views of a spare partition, one session per corner, as for the releases before
define spare_views_rules
# $(1) is the level and $(2) its spare folder
$(BUILD)/$(2)/views.stamp: $(BUILD)/$(2)/final.odb $($(2)_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/abstract.tcl \
	  $($(1)_SDC) $(GRADE_FILE) $(BUILD)/$(2)/final.odb $($(2)_VIEWS)

$(BUILD)/$(2)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(2)/$(1)_$(c).lib) &: $(BUILD)/$(2)/views.stamp
	@grep -v -e '^\s*set_driving_cell' $($(1)_SDC) > $(BUILD)/$(2)/abstract.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $(2): $$$$corner view from final.odb"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(2) SDC=$(BUILD)/$(2)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$$$corner \
	  VIEW_STAGE=final GRADE=$($(2)_GRADE) $($(2)_VIEW_ENV) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(2)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/$(2)/logs/abstract_$$$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(BUILD)/$(2)/logs/abstract_$$$$corner.log | sed 's/^/views $(2): /'; \
	done

$(2)-views: $(BUILD)/$(2)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(2)/$(1)_$(c).lib)
endef

# GDS of a spare level; the top's takes in the spare partitions
slice_spare_BLOCKS := $(SPARE_LANE)/final.gds $(SPARE_ADAPT)/final.gds
slice_spare_LEFS   := $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef

define spare_gds_rules
# $(1) is the level and $(2) its spare folder
$(BUILD)/$(2)/gds.stamp: $(BUILD)/$(2)/final.odb $($(2)_BLOCKS) $($(2)_LEFS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) scripts/merge_gds.py $(BUILD)/$(2)/final.def $($(2)_BLOCKS) $($(2)_LEFS) -- \
	  "$($(1)_MACROS)"

$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/gds.stamp
	@echo "gds $(2): from final.def"
	@start=$$$$(date +%s); \
	DEF=$(BUILD)/$(2)/final.def GDS=$$@ TOP=$($(1)_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(ECO_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $($(2)_LEFS)" \
	  CELL_GDS="$(GDS_CELLS) $($(2)_BLOCKS)" EMPTY_CELLS="$($(1)_MACROS) $(if $(filter slice,$(1)),$(lane_MACROS) $(adapt_MACROS))" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(BUILD)/$(2)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/logs/gds.log; rm -f $$@; exit 1; }; \
	grep -E '^gds:' $(BUILD)/$(2)/logs/gds.log | sed 's/^gds:/gds $(2):/'; \
	echo "gds $(2): done in $$$$(( $$$$(date +%s) - start )) s"

$(2)-gds: $(BUILD)/$(2)/final.gds
endef

$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_rules,$(l),$(l)_spare)))
$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_views_rules,$(l),$(l)_spare)))
$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_gds_rules,$(l),$(l)_spare)))
$(foreach l,$(SPARE_LEVELS),$(eval $(call equiv_rules,$(l)_spare)))

# Everything that release 1.2 adds to release 1.1's build
spares: $(foreach l,$(SPARE_LEVELS),$(l)_spare-gds $(l)_spare-views)

# The spares of each level against the plan, on its final layout; releases 1.4, 1.4.1 and 1.4.2 check the grade's
# own spares, and releases 1.3.1, 1.4.1 and 1.4.2 the mended top's
RELEASE_SPARE_LANE  = $(if $(filter 1.4 1.4.1 1.4.2,$(RELEASE)),$(BUILD)/lane_g110_spare,$(SPARE_LANE))
RELEASE_SPARE_ADAPT = $(if $(filter 1.4 1.4.1 1.4.2,$(RELEASE)),$(BUILD)/adapt_g110_spare,$(SPARE_ADAPT))
SPARE_CHECK_LEFS_lane  := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SPARE_CHECK_LEFS_adapt := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARE_CHECK_LEFS_slice  = $(RELEASE_SPARE_LANE)/lane.lef $(RELEASE_SPARE_ADAPT)/adapt.lef

# From release 1.3 the top's spares are checked on the ECO'd top, against the ECO's plan of the spares it uses
SPARE_CHECK_DIR_lane   = $(RELEASE_SPARE_LANE)
SPARE_CHECK_DIR_adapt  = $(RELEASE_SPARE_ADAPT)
SPARE_CHECK_DIR_slice  = $(if $(filter 1.3.1 1.4.1 1.4.2,$(RELEASE)),$(BUILD)/$(SLICE_DIR),$(if $(filter 1.4,$(RELEASE)),$(BUILD)/slice_g110_spare,$(if $(filter 1.3,$(RELEASE)),$(METAL_SLICE),$(SPARE_SLICE))))
SPARE_CHECK_USED_slice = $(if $(filter 1.3,$(RELEASE)),--used $(METAL_PLAN))

.PHONY: check-spares $(foreach l,$(SPARE_LEVELS),check-spares-$(l))
check-spares: $(foreach l,$(SPARE_LEVELS),check-spares-$(l))
$(foreach l,$(SPARE_LEVELS),$(eval check-spares-$(l): $(SPARE_CHECK_DIR_$(l))/final.odb))
$(foreach l,$(SPARE_LEVELS),check-spares-$(l)): check-spares-%:
	@PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_spares $* $(SPARE_CHECK_USED_$*) $(SPARE_CHECK_DIR_$*)/final.def $(SPARE_CHECK_LEFS_$*)
check-spares-slice: $(SPARE_CHECK_LEFS_slice)
