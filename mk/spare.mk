# Release 1.2: spare cells in every level, placed on release 1.1's routed layouts

SPARE_SCRIPTS := flow/common/spares.tcl flow/common/bands.tcl flow/spares/mix.tsv flow/spares/levels.tsv

# Start of each level: release 1.1's lane, and release 1.0's adapt and top, which release 1.1 keeps
lane_SPARE_START  := $(ECO_LANE)
adapt_SPARE_START := $(BUILD)/adapt
slice_SPARE_START := $(BUILD)/slice

# The top's stage times the spare partitions
SPARE_PARTITION_VIEWS := $(SPARE_LANE)/lane.lef $(foreach c,$(VIEW_CORNERS),$(SPARE_LANE)/lane_$(c).lib) \
  $(SPARE_ADAPT)/adapt.lef $(foreach c,$(VIEW_CORNERS),$(SPARE_ADAPT)/adapt_$(c).lib)
slice_SPARE_VIEWS := $(SPARE_PARTITION_VIEWS)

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
$(BUILD)/$(1)_spare/final.stamp: $($(1)_SPARE_START)/final.odb $($(1)_SPARE_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl $(SPARE_SCRIPTS) $($(1)_SDC) \
	  $($(1)_SPARE_START)/final.odb $($(1)_SPARE_START)/final.spef $($(1)_SPARE_VIEWS)

$(BUILD)/$(1)_spare/final.odb $(BUILD)/$(1)_spare/final.def $(BUILD)/$(1)_spare/final.v $(BUILD)/$(1)_spare/final.spef &: \
  $(BUILD)/$(1)_spare/final.stamp
	@mkdir -p $(BUILD)/$(1)_spare/logs
	@echo "spare $(1): spare cells on $($(1)_SPARE_START)/final.odb"
	@start=$$$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_spare SPARE_START_DIR=$($(1)_SPARE_START) SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) flow/common/spares.tcl > $(BUILD)/$(1)_spare/logs/spare.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)_spare/logs/spare.log; rm -f $(BUILD)/$(1)_spare/final.odb; exit 1; }; \
	grep -E '^(flow|spare):' $(BUILD)/$(1)_spare/logs/spare.log | sed 's/^/spare $(1): /'; \
	echo "spare $(1): done in $$$$(( $$$$(date +%s) - start )) s"

$(1)_spare-final: $(BUILD)/$(1)_spare/final.odb
endef

# Views of a spare partition, one session per corner, as for the releases before
define spare_views_rules
$(BUILD)/$(1)_spare/views.stamp: $(BUILD)/$(1)_spare/final.odb $($(1)_SPARE_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/abstract.tcl \
	  $($(1)_SDC) $(BUILD)/$(1)_spare/final.odb $($(1)_SPARE_VIEWS)

$(BUILD)/$(1)_spare/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)_spare/$(1)_$(c).lib) &: $(BUILD)/$(1)_spare/views.stamp
	@grep -v -e '^\s*set_driving_cell' $($(1)_SDC) > $(BUILD)/$(1)_spare/abstract.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $(1)_spare: $$$$corner view from final.odb"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)_spare SDC=$(BUILD)/$(1)_spare/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$$$corner \
	  VIEW_STAGE=final LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)_spare/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)_spare/logs/abstract_$$$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(BUILD)/$(1)_spare/logs/abstract_$$$$corner.log | sed 's/^/views $(1)_spare: /'; \
	done

$(1)_spare-views: $(BUILD)/$(1)_spare/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)_spare/$(1)_$(c).lib)
endef

# GDS of a spare level; the top's takes in the spare partitions
lane_SPARE_BLOCKS  :=
adapt_SPARE_BLOCKS :=
slice_SPARE_BLOCKS := $(SPARE_LANE)/final.gds $(SPARE_ADAPT)/final.gds
lane_SPARE_LEFS    :=
adapt_SPARE_LEFS   :=
slice_SPARE_LEFS   := $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef

define spare_gds_rules
$(BUILD)/$(1)_spare/gds.stamp: $(BUILD)/$(1)_spare/final.odb $($(1)_SPARE_BLOCKS) $($(1)_SPARE_LEFS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) scripts/merge_gds.py $(BUILD)/$(1)_spare/final.def $($(1)_SPARE_BLOCKS) $($(1)_SPARE_LEFS) -- \
	  "$($(1)_MACROS)"

$(BUILD)/$(1)_spare/final.gds: $(BUILD)/$(1)_spare/gds.stamp
	@echo "gds $(1)_spare: from final.def"
	@start=$$$$(date +%s); \
	DEF=$(BUILD)/$(1)_spare/final.def GDS=$$@ TOP=$($(1)_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(ECO_LEFS) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $($(1)_SPARE_LEFS)" \
	  CELL_GDS="$(GDS_CELLS) $($(1)_SPARE_BLOCKS)" EMPTY_CELLS="$($(1)_MACROS) $(if $(filter slice,$(1)),$(lane_MACROS) $(adapt_MACROS))" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(BUILD)/$(1)_spare/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)_spare/logs/gds.log; rm -f $$@; exit 1; }; \
	grep -E '^gds:' $(BUILD)/$(1)_spare/logs/gds.log | sed 's/^gds:/gds $(1)_spare:/'; \
	echo "gds $(1)_spare: done in $$$$(( $$$$(date +%s) - start )) s"

$(1)_spare-gds: $(BUILD)/$(1)_spare/final.gds
endef

$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_rules,$(l))))
$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_views_rules,$(l))))
$(foreach l,$(SPARE_LEVELS),$(eval $(call spare_gds_rules,$(l))))
$(foreach l,$(SPARE_LEVELS),$(eval $(call equiv_rules,$(l)_spare)))

# Everything that release 1.2 adds to release 1.1's build
spares: $(foreach l,$(SPARE_LEVELS),$(l)_spare-gds $(l)_spare-views)

# The spares of each level against the plan, on its final layout
SPARE_CHECK_LEFS_lane  := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
SPARE_CHECK_LEFS_adapt := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARE_CHECK_LEFS_slice := $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef

# From release 1.3 the top's spares are checked on the ECO'd top, against the ECO's plan of the spares it uses
SPARE_CHECK_DIR_lane  := $(SPARE_LANE)
SPARE_CHECK_DIR_adapt := $(SPARE_ADAPT)
SPARE_CHECK_DIR_slice = $(if $(filter 1.3,$(RELEASE)),$(METAL_SLICE),$(SPARE_SLICE))
SPARE_CHECK_USED_slice = $(if $(filter 1.3,$(RELEASE)),--used $(METAL_PLAN))

.PHONY: check-spares $(foreach l,$(SPARE_LEVELS),check-spares-$(l))
check-spares: $(foreach l,$(SPARE_LEVELS),check-spares-$(l))
$(foreach l,$(SPARE_LEVELS),$(eval check-spares-$(l): $(SPARE_CHECK_DIR_$(l))/final.odb))
$(foreach l,$(SPARE_LEVELS),check-spares-$(l)): check-spares-%:
	@PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_spares $* $(SPARE_CHECK_USED_$*) $(SPARE_CHECK_DIR_$*)/final.def $(SPARE_CHECK_LEFS_$*)
check-spares-slice: $(SPARE_LANE)/lane.lef $(SPARE_ADAPT)/adapt.lef
