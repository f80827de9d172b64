# Release 1.1: the LLR saturation ECO on the routed lane of release 1.0

ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl model tb

.PHONY: eco-sources

# Patched copy of the RTL, the reference model and the testbench, in a folder and from a list of patches. The
# crossing testbench's folder is read from tb/ itself, so it is left out of the stamp.
define patched_copy_rules
$(1)/sources.stamp: FORCE
	@scripts/stamp $$@ $(2) $$(sort $$(foreach t,$(ECO_TREES),$$(filter-out $$(t)/crossing,$$(wildcard $$(t)/*))))

$(1)/applied: $(1)/sources.stamp
	@rm -rf $$(addprefix $(1)/,$(ECO_TREES)) $$@
	@cp -r $(ECO_TREES) $(1)/
	@for patch in $(2); do \
	  echo "eco: applying $$$$patch to $(1)"; \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(1) < $$$$patch || exit 1; \
	done
	@touch $$@
endef

$(eval $(call patched_copy_rules,$(ECO_COPY),$(ECO_PATCHES)))

eco-sources: $(ECO_COPY)/applied

# The lane of release 1.1: the patched RTL synthesized for the equivalence checks, the ECO stage on release
# 1.0's routed lane, and its views and GDS. The top keeps its layout and takes the new lane's views.
lane_eco_TOP        := $(lane_TOP)
lane_eco_MACROS     := $(lane_MACROS)
lane_eco_BLACKBOXES := $(lane_BLACKBOXES)
lane_eco_FILES      := $(ECO_COPY)/lane.f
lane_eco_SDC        := $(lane_SDC)
lane_eco_EQUIV_CLOCKS    := $(lane_EQUIV_CLOCKS)
lane_eco_EQUIV_CONSTANTS := $(lane_EQUIV_CONSTANTS)

.PHONY: lane_eco-synth lane_eco-final lane_eco-views lane_eco-gds slice_eco-gds eco

# File list of the patched lane
$(ECO_COPY)/lane.f: $(ECO_COPY)/applied flow/lane/rtl.f
	@sed -e 's|^rtl/|$(ECO_COPY)/rtl/|' flow/lane/rtl.f > $@

$(eval $(call synth_rules,lane_eco))
$(ECO_LANE)/synth.stamp: $(ECO_COPY)/lane.f

# The ECO stage, on release 1.0's routed lane and its parasitics
ECO_SCRIPTS := flow/lane/eco_llr.tcl flow/common/bands.tcl

$(ECO_LANE)/final.stamp: $(BUILD)/lane/final.odb FORCE
	@scripts/stamp $@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/lane/setup.tcl $(ECO_SCRIPTS) $(lane_SDC) \
	  $(BUILD)/lane/final.odb $(BUILD)/lane/final.spef

$(ECO_LANE)/final.odb $(ECO_LANE)/final.def $(ECO_LANE)/final.v $(ECO_LANE)/final.spef &: $(ECO_LANE)/final.stamp
	@mkdir -p $(ECO_LANE)/logs
	@echo "eco lane: LLR saturation on $(BUILD)/lane/final.odb"
	@start=$$(date +%s); \
	LEVEL=lane BUILD_DIR=$(ECO_LANE) ECO_START_DIR=$(BUILD)/lane SDC=$(lane_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  PNR_HOOK=$(PNR_HOOK) $(PNR_RUN) flow/lane/eco_llr.tcl > $(ECO_LANE)/logs/eco.log 2>&1 \
	  || { tail -40 $(ECO_LANE)/logs/eco.log; rm -f $(ECO_LANE)/final.odb; exit 1; }; \
	grep -E '^(flow|eco):' $(ECO_LANE)/logs/eco.log | grep -v ' takes its data from \| at [0-9.]* [0-9.]*$$' | sed 's/^/eco lane: /'; \
	echo "eco lane: done in $$(( $$(date +%s) - start )) s"

lane_eco-final: $(ECO_LANE)/final.odb

# Views of the ECO'd lane, one session per corner, as for release 1.0
$(ECO_LANE)/views.stamp: $(ECO_LANE)/final.odb FORCE
	@scripts/stamp $@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/lane/setup.tcl flow/common/abstract.tcl \
	  $(lane_SDC) $(ECO_LANE)/final.odb

$(ECO_LANE)/lane.lef $(foreach c,$(VIEW_CORNERS),$(ECO_LANE)/lane_$(c).lib) &: $(ECO_LANE)/views.stamp
	@grep -v -e '^\s*set_driving_cell' $(lane_SDC) > $(ECO_LANE)/abstract.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views lane_eco: $$corner view from final.odb"; \
	  LEVEL=lane BUILD_DIR=$(ECO_LANE) SDC=$(ECO_LANE)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	  VIEW_STAGE=final PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(ECO_LANE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(ECO_LANE)/logs/abstract_$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(ECO_LANE)/logs/abstract_$$corner.log | sed 's/^/views lane_eco: /'; \
	done

lane_eco-views: $(ECO_LANE)/lane.lef $(foreach c,$(VIEW_CORNERS),$(ECO_LANE)/lane_$(c).lib)

# GDS of the ECO'd lane, and the slice's GDS with it merged in place of release 1.0's lane
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach t,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(t)_1x_220121a.lef)

$(ECO_LANE)/gds.stamp: $(ECO_LANE)/final.odb FORCE
	@scripts/stamp $@ $(TOOL_FILES) scripts/merge_gds.py $(ECO_LANE)/final.def -- "$(lane_MACROS)"

$(ECO_LANE)/final.gds: $(ECO_LANE)/gds.stamp
	@echo "gds lane_eco: from final.def"
	@DEF=$(ECO_LANE)/final.def GDS=$@ TOP=$(lane_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(ECO_LEFS) $(foreach m,$(lane_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)" \
	  CELL_GDS="$(GDS_CELLS)" EMPTY_CELLS="$(lane_MACROS)" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(ECO_LANE)/logs/gds.log 2>&1 || { tail -20 $(ECO_LANE)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(ECO_LANE)/logs/gds.log | sed 's/^gds:/gds lane_eco:/'

lane_eco-gds: $(ECO_LANE)/final.gds

ECO_SLICE_BLOCKS := $(ECO_LANE)/final.gds $(BUILD)/adapt/final.gds
ECO_SLICE_LEFS   := $(ECO_LANE)/lane.lef $(BUILD)/adapt/adapt.lef

$(ECO_SLICE)/gds.stamp: $(BUILD)/slice/final.odb $(ECO_SLICE_BLOCKS) $(ECO_SLICE_LEFS) FORCE
	@scripts/stamp $@ $(TOOL_FILES) scripts/merge_gds.py $(BUILD)/slice/final.def $(ECO_SLICE_BLOCKS) $(ECO_SLICE_LEFS) -- \
	  "$(slice_MACROS)"

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/gds.stamp
	@mkdir -p $(ECO_SLICE)/logs
	@echo "gds slice_eco: from the slice's final.def with the ECO'd lane"
	@DEF=$(BUILD)/slice/final.def GDS=$@ TOP=$(slice_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(ECO_LEFS) $(ECO_SLICE_LEFS)" CELL_GDS="$(GDS_CELLS) $(ECO_SLICE_BLOCKS)" \
	  EMPTY_CELLS="$(lane_MACROS) $(adapt_MACROS)" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(ECO_SLICE)/logs/gds.log 2>&1 || { tail -20 $(ECO_SLICE)/logs/gds.log; rm -f $@; exit 1; }
	@grep -E '^gds:' $(ECO_SLICE)/logs/gds.log | sed 's/^gds:/gds slice_eco:/'

slice_eco-gds: $(ECO_SLICE)/final.gds

# Everything that release 1.1 adds to release 1.0's build
eco: lane_eco-synth lane_eco-gds lane_eco-views slice_eco-gds

$(eval $(call equiv_rules,lane_eco))

# Arcs of the ECO'd lane's timing views against release 1.0's, at the LLR pins and the others
.PHONY: lane-view-changes
lane-view-changes: $(ECO_LANE)/lane.lef $(BUILD)/lane/lane.lef
	@for corner in $(VIEW_CORNERS); do \
	  echo "lane views $$corner:"; \
	  python3 scripts/compare_liberty.py $(BUILD)/lane/lane_$$corner.lib $(ECO_LANE)/lane_$$corner.lib llr_ || exit 1; \
	done

# The top of release 1.1 against release 1.0's in the merged GDS: the top's own shapes and placed instances
# equal, and only cells below it may differ. This is release 1.1's check of the top, whose DEF is release
# 1.0's, so the slice's sign-off configuration freezes nothing and the lane's checks the ECO.
.PHONY: check-top-unchanged
check-top-unchanged: $(BUILD)/slice/final.gds $(ECO_SLICE)/final.gds
	@BEFORE_GDS=$(BUILD)/slice/final.gds AFTER_GDS=$(ECO_SLICE)/final.gds TOP=$(slice_TOP) BEFORE_NAME=1.0 \
	  $(KLAYOUT_RUN) scripts/check_top_unchanged.py
