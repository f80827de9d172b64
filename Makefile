# Primrose-MLSD implementation

include tools/tools.mk

BUILD  := build
LEVELS := lane adapt slice
STAGES := floorplan grid scan place clock route final

include mk/release.mk

.DELETE_ON_ERROR:
.PHONY: FORCE all clean bump-map slice-layout-picture $(foreach l,$(LEVELS),$(l)-synth $(addprefix $(l)-,$(STAGES)) $(l)-gds $(l)-picture) \
  $(foreach l,$(LEVELS),$(l)-views)

all: lane-gds adapt-gds lane-views adapt-views slice-gds slice-views bump-map lane-picture adapt-picture slice-picture

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l) $(BUILD)/$(l)_place.png)

# Levels
lane_TOP         := mlsd_lane
lane_MACROS      := fakeram7_128x64
lane_BLACKBOXES  :=
adapt_TOP        := mlsd_adapt
adapt_MACROS     := fakeram_256x64
adapt_BLACKBOXES :=
slice_TOP        := mlsd_slice
slice_MACROS     :=
slice_BLACKBOXES := mlsd_lane mlsd_adapt
PARTITIONS       := lane adapt

# Sources and constraints of each level; the constraints take the core period of the speed grade from GRADE_FILE
$(foreach l,$(LEVELS),$(eval $(l)_FILES ?= flow/$(l)/rtl.f))
$(foreach l,$(LEVELS),$(eval $(l)_SDC ?= constraints/$(l)/func.sdc))
GRADE_FILE := constraints/grades.tcl

# Level of a build folder (lane_g110 builds a lane)
level_of = $(firstword $(subst _, ,$(1)))
rtl_files = $(shell grep -v -e '^\s*\#' -e '^\s*$$' $($(1)_FILES) 2> /dev/null)

# Scripts read by each stage
COMMON_SCRIPTS   := flow/common/procs.tcl flow/common/plan.tcl
floorplan_SCRIPTS = flow/common/floorplan.tcl flow/$(1)/floorplan.tcl
grid_SCRIPTS      = flow/common/grid.tcl $(if $(filter slice,$(1)),flow/slice/grid.tcl,flow/common/partition_grid.tcl)
scan_SCRIPTS      = flow/common/scan.tcl scripts/scan.tcl
place_SCRIPTS     = flow/common/place.tcl flow/common/bands.tcl scripts/scan.tcl $(if $(filter slice,$(1)),flow/slice/spare_reach.tcl)
clock_SCRIPTS     = flow/common/clock.tcl flow/common/bands.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl
route_SCRIPTS     = flow/common/route.tcl flow/common/bands.tcl
final_SCRIPTS     = flow/common/final.tcl
floorplan_FROM   := synth.v
grid_FROM        := floorplan.odb
scan_FROM        := grid.odb
place_FROM       := scan.odb
clock_FROM       := place.odb
route_FROM       := clock.odb
final_FROM       := route.odb

# The top reads each partition's abstract and timing views
VIEW_CORNERS := SS TT FF
slice_floorplan_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(p)/$(p)_$(c).lib))
slice_place_VIEWS     := $(slice_floorplan_VIEWS)
slice_clock_VIEWS     := $(slice_floorplan_VIEWS)
slice_route_VIEWS     := $(slice_floorplan_VIEWS)
slice_final_VIEWS     := $(slice_floorplan_VIEWS)

# Synthesis of a level
define synth_rules
$(BUILD)/$(1)/synth.stamp: FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $($(1)_FILES) $$(call rtl_files,$(1)) $($(1)_SDC) $(GRADE_FILE) -- \
	  $($(1)_TOP) "$(SYNTH_VT)" "$($(1)_MACROS)" "$($(1)_BLACKBOXES)" $(SYNTH_EFFORT) $($(1)_SYNTH_GRADE)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synth $(1): $($(1)_TOP) from $($(1)_FILES)"
	@start=$$$$(date +%s); \
	GRADE=$($(1)_SYNTH_GRADE) SYNTH_TOP=$($(1)_TOP) SYNTH_FILE_LIST=$($(1)_FILES) SYNTH_SDC=$($(1)_SDC) \
	  SYNTH_NETLIST=$$@ SYNTH_REPORTS=$(BUILD)/$(1)/reports/synth \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_VT="$(SYNTH_VT)" \
	  SYNTH_MACROS="$($(1)_MACROS)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
	if grep -F -q '$(SYNTH_SDC_FAULT)' $(BUILD)/$(1)/logs/synth.log; then \
	  grep -F '$(SYNTH_SDC_FAULT)' $(BUILD)/$(1)/logs/synth.log | head -5; \
	  echo "synth $(1): FAIL, constraint lines that synthesis could not run"; rm -f $$@; exit 1; \
	fi; \
	grep -E '^synth:' $(BUILD)/$(1)/logs/synth.log | sed 's/^synth:/synth $(1):/'; \
	echo "synth $(1): done in $$$$(( $$$$(date +%s) - start )) s"

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

# One place-and-route stage of a level
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$($(2)_FROM) $($(1)_$(2)_VIEWS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(call level_of,$(1))/setup.tcl $(call $(2)_SCRIPTS,$(call level_of,$(1))) \
	  $($(1)_SDC) $(GRADE_FILE) $(BUILD)/$(1)/$($(2)_FROM) $($(1)_$(2)_VIEWS) -- $($(1)_GRADE) $($(1)_VIEW_ENV)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(2) $(1): from $($(2)_FROM)"
	@start=$$$$(date +%s); \
	LEVEL=$(call level_of,$(1)) GRADE=$($(1)_GRADE) $($(1)_VIEW_ENV) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	  SDC=$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/common/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	grep -E '^(flow|scan):' $(BUILD)/$(1)/logs/$(2).log | sed 's/^/$(2) $(1): /'; \
	echo "$(2) $(1): done in $$$$(( $$$$(date +%s) - start )) s"

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# Abstract and timing views of a routed level, one session per corner, from constraints without the
# driving cell, so that the next level up sees the insertion delay and the clock pin of the root buffer
VIEW_STAGE ?= final

define views_rules
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/$(VIEW_STAGE).odb FORCE
	@scripts/stamp $$@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/$(1)/setup.tcl flow/common/abstract.tcl \
	  $($(1)_SDC) $(BUILD)/$(1)/$(VIEW_STAGE).odb

$(BUILD)/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib) &: $(BUILD)/$(1)/views.stamp
	@grep -v -e '^\s*set_driving_cell' $($(1)_SDC) > $(BUILD)/$(1)/abstract.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views $(1): $$$$corner view from $(VIEW_STAGE).odb"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC=$(BUILD)/$(1)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$$$corner \
	  VIEW_STAGE=$(VIEW_STAGE) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(BUILD)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -40 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(BUILD)/$(1)/logs/abstract_$$$$corner.log | sed 's/^/views $(1): /'; \
	done

$(1)-views: $(BUILD)/$(1)/$(1).lef $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib)
endef

# Layout of a level as GDS: the routed DEF with the cells' layouts as instances, and the partitions' at the top
slice_GDS_BLOCKS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final.gds)
slice_GDS_LEFS   := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
GDS_CELLS        := $(foreach t,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(t)_220121a.gds)

define gds_rules
$(BUILD)/$(1)/gds.stamp: $(BUILD)/$(1)/final.odb $($(1)_GDS_BLOCKS) FORCE
	@scripts/stamp $$@ $(TOOL_FILES) scripts/merge_gds.py $(BUILD)/$(1)/final.def $($(1)_GDS_BLOCKS) $($(1)_GDS_LEFS) -- \
	  "$($(1)_MACROS)"

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.stamp
	@echo "gds $(1): from final.def"
	@start=$$$$(date +%s); \
	DEF=$(BUILD)/$(1)/final.def GDS=$$@ TOP=$($(1)_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach t,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef) $(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $($(1)_GDS_LEFS)" \
	  CELL_GDS="$(GDS_CELLS) $($(1)_GDS_BLOCKS)" EMPTY_CELLS="$($(1)_MACROS) $(if $(filter slice,$(1)),$(lane_MACROS) $(adapt_MACROS))" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }; \
	grep -E '^gds:' $(BUILD)/$(1)/logs/gds.log | sed 's/^gds:/gds $(1):/'; \
	echo "gds $(1): done in $$$$(( $$$$(date +%s) - start )) s"

$(1)-gds: $(BUILD)/$(1)/final.gds
endef

# Layout picture of a placed level
define picture_rules
$(BUILD)/$(1)_place.png: $(BUILD)/$(1)/place.odb scripts/picture.tcl
	@echo "picture $(1): $$@"
	@LEVEL=$(1) DEF=$(BUILD)/$(1)/place.def IMAGE=$$@ IMAGE_WIDTH=$(if $(filter slice,$(1)),1400,700) PLATFORM_DIR=$(PLATFORM_DIR) \
	  MACRO_LEFS="$(foreach m,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(if $(filter slice,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef))" \
	  $(OPENROAD_RUN) scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }

$(1)-picture: $(BUILD)/$(1)_place.png
endef

# Layout picture of the release's routed slice, with the partitions' own layouts; kept in doc/ once it has been
# looked at
PICTURE_DIR := $(BUILD)/$(SLICE_GDS_DIR)

$(PICTURE_DIR)/layout.png: $(PICTURE_DIR)/final.gds scripts/layout_picture.py
	@echo "layout picture slice: $@ from $<"
	@start=$$(date +%s); \
	GDS=$< TOP=$(slice_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt IMAGE=$@ IMAGE_WIDTH=1400 \
	  MACRO_LEFS="$(foreach m,$(lane_MACROS) $(adapt_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	  $(KLAYOUT_RUN) scripts/layout_picture.py > $(PICTURE_DIR)/logs/layout_picture.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/logs/layout_picture.log; rm -f $@; exit 1; }; \
	grep -E '^picture:' $(PICTURE_DIR)/logs/layout_picture.log | sed 's/^picture:/layout picture slice:/'; \
	echo "layout picture slice: done in $$(( $$(date +%s) - start )) s"

slice-layout-picture: $(PICTURE_DIR)/layout.png
	@cp $< doc/slice_layout.png
	@echo "layout picture slice: copied to doc/slice_layout.png"

# Pin table of the routed slice for the integration notes
.PHONY: slice-pin-table
slice-pin-table: $(BUILD)/slice/final.odb
	@python3 scripts/pin_table.py $(BUILD)/slice/final.def doc/slice_pins.rst

$(foreach l,$(LEVELS),$(eval $(call synth_rules,$(l))))
$(foreach l,$(LEVELS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(l),$(s)))))
$(foreach l,$(LEVELS),$(eval $(call views_rules,$(l))))
$(foreach l,$(LEVELS),$(eval $(call gds_rules,$(l))))
$(foreach l,$(LEVELS),$(eval $(call picture_rules,$(l))))

# Supply bumps of the slice as sign-off power sources, from the plan that the top's grid is drawn to
bump-map:
	@$(TCLSH) scripts/bump_map.tcl signoff/slice.toml

FORCE:

include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
include mk/spare.mk
include mk/metal.mk
include mk/grade.mk
include mk/crossing.mk
include mk/gds_compare.mk
include mk/formal.mk
include mk/route_gate.mk
include mk/gaps.mk
include mk/crossing_bench.mk
