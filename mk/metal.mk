# Release 1.3: the lockstep lane ECO, made with spare cells of release 1.2's routed top

METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/lockstep/*.patch))

.PHONY: metal-sources

# Patched copy with release 1.1's patches and then release 1.3's
$(eval $(call patched_copy_rules,$(METAL_COPY),$(METAL_PATCHES)))

metal-sources: $(METAL_COPY)/applied

# Sources of the ECO'd top, for synthesis and the equivalence checks
slice_metal_TOP        := $(slice_TOP)
slice_metal_MACROS     := $(slice_MACROS)
slice_metal_BLACKBOXES := $(slice_BLACKBOXES)
slice_metal_FILES      := $(METAL_COPY)/slice.f
slice_metal_SDC        := $(slice_SDC)
slice_metal_EQUIV_CLOCKS    := $(slice_EQUIV_CLOCKS)
slice_metal_EQUIV_CONSTANTS := $(slice_EQUIV_CONSTANTS)

.PHONY: metal-eco slice_metal-synth slice_metal-final slice_metal-views slice_metal-gds metal-nets

$(METAL_COPY)/slice.f: $(METAL_COPY)/applied flow/slice/rtl.f
	@sed -e 's|^rtl/|$(METAL_COPY)/rtl/|' flow/slice/rtl.f > $@

$(eval $(call synth_rules,slice_metal))
$(METAL_SLICE)/synth.stamp: $(METAL_COPY)/slice.f

# The ECO stage, on release 1.2's routed top, its parasitics and its spare map, timed with the spare partitions
METAL_PLAN    := flow/slice/lockstep_eco.tsv
METAL_SCRIPTS := flow/slice/eco_lockstep.tcl $(METAL_PLAN) flow/common/bands.tcl

$(METAL_SLICE)/final.stamp: $(SPARE_SLICE)/final.odb $(SPARE_SLICE)/spare_map.tsv $(SPARE_PARTITION_VIEWS) FORCE
	@scripts/stamp $@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/slice/setup.tcl $(METAL_SCRIPTS) $(slice_SDC) \
	  $(SPARE_SLICE)/final.odb $(SPARE_SLICE)/final.spef $(SPARE_SLICE)/spare_map.tsv $(SPARE_PARTITION_VIEWS)

$(METAL_SLICE)/final.odb $(METAL_SLICE)/final.def $(METAL_SLICE)/final.v $(METAL_SLICE)/final.spef &: $(METAL_SLICE)/final.stamp
	@mkdir -p $(METAL_SLICE)/logs
	@echo "eco slice: lockstep lane on $(SPARE_SLICE)/final.odb"
	@start=$$(date +%s); \
	LEVEL=slice BUILD_DIR=$(METAL_SLICE) ECO_START_DIR=$(SPARE_SLICE) ECO_PLAN=$(METAL_PLAN) SPARE_MAP=$(SPARE_SLICE)/spare_map.tsv \
	  SDC=$(slice_SDC) PLATFORM_DIR=$(PLATFORM_DIR) LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) flow/slice/eco_lockstep.tcl > $(METAL_SLICE)/logs/eco.log 2>&1 \
	  || { tail -40 $(METAL_SLICE)/logs/eco.log; rm -f $(METAL_SLICE)/final.odb; exit 1; }; \
	grep -E '^(flow|eco):' $(METAL_SLICE)/logs/eco.log | sed 's/^/eco slice: /'; \
	echo "eco slice: done in $$(( $$(date +%s) - start )) s"

slice_metal-final: $(METAL_SLICE)/final.odb

# Length and slack of every new net, at both corners, in each mode
$(METAL_SLICE)/reports/eco_nets_func.tsv $(METAL_SLICE)/reports/eco_nets_shift.tsv: $(METAL_SLICE)/reports/eco_nets_%.tsv: \
  $(METAL_SLICE)/final.odb flow/slice/eco_lockstep_nets.tcl constraints/slice/%.sdc
	@echo "eco slice: new nets in $* mode"
	@LEVEL=slice BUILD_DIR=$(METAL_SLICE) MODE=$* SDC=constraints/slice/$*.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) PNR_HOOK=$(PNR_HOOK) \
	  $(PNR_RUN) flow/slice/eco_lockstep_nets.tcl > $(METAL_SLICE)/logs/nets_$*.log 2>&1 \
	  || { tail -20 $(METAL_SLICE)/logs/nets_$*.log; rm -f $@; exit 1; }

metal-nets: $(METAL_SLICE)/reports/eco_nets_func.tsv $(METAL_SLICE)/reports/eco_nets_shift.tsv

# Views of the ECO'd top for the hand-off, one session per corner, as for the releases before
$(METAL_SLICE)/views.stamp: $(METAL_SLICE)/final.odb $(SPARE_PARTITION_VIEWS) FORCE
	@scripts/stamp $@ $(TOOL_FILES) $(COMMON_SCRIPTS) flow/slice/setup.tcl flow/common/abstract.tcl \
	  $(slice_SDC) $(METAL_SLICE)/final.odb $(SPARE_PARTITION_VIEWS)

$(METAL_SLICE)/slice.lef $(foreach c,$(VIEW_CORNERS),$(METAL_SLICE)/slice_$(c).lib) &: $(METAL_SLICE)/views.stamp
	@grep -v -e '^\s*set_driving_cell' $(slice_SDC) > $(METAL_SLICE)/abstract.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views slice_metal: $$corner view from final.odb"; \
	  LEVEL=slice BUILD_DIR=$(METAL_SLICE) SDC=$(METAL_SLICE)/abstract.sdc PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner \
	  VIEW_STAGE=final LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) PNR_HOOK=$(PNR_HOOK) \
	    $(PNR_RUN) flow/common/abstract.tcl > $(METAL_SLICE)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -40 $(METAL_SLICE)/logs/abstract_$$corner.log; exit 1; }; \
	  grep -E '^flow:' $(METAL_SLICE)/logs/abstract_$$corner.log | sed 's/^/views slice_metal: /'; \
	done

slice_metal-views: $(METAL_SLICE)/slice.lef $(foreach c,$(VIEW_CORNERS),$(METAL_SLICE)/slice_$(c).lib)

# GDS of the ECO'd top with release 1.2's spare partitions merged in
$(METAL_SLICE)/gds.stamp: $(METAL_SLICE)/final.odb $(slice_spare_BLOCKS) $(slice_spare_LEFS) FORCE
	@scripts/stamp $@ $(TOOL_FILES) scripts/merge_gds.py $(METAL_SLICE)/final.def $(slice_spare_BLOCKS) $(slice_spare_LEFS) -- \
	  "$(slice_MACROS)"

$(METAL_SLICE)/final.gds: $(METAL_SLICE)/gds.stamp
	@echo "gds slice_metal: from final.def"
	@start=$$(date +%s); \
	DEF=$(METAL_SLICE)/final.def GDS=$@ TOP=$(slice_TOP) LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  LEFS="$(ECO_LEFS) $(slice_spare_LEFS)" CELL_GDS="$(GDS_CELLS) $(slice_spare_BLOCKS)" \
	  EMPTY_CELLS="$(lane_MACROS) $(adapt_MACROS)" \
	  $(KLAYOUT_RUN) scripts/merge_gds.py > $(METAL_SLICE)/logs/gds.log 2>&1 \
	  || { tail -20 $(METAL_SLICE)/logs/gds.log; rm -f $@; exit 1; }; \
	grep -E '^gds:' $(METAL_SLICE)/logs/gds.log | sed 's/^gds:/gds slice_metal:/'; \
	echo "gds slice_metal: done in $$(( $$(date +%s) - start )) s"

slice_metal-gds: $(METAL_SLICE)/final.gds

$(eval $(call equiv_rules,slice_metal))

# Everything that release 1.3 adds to release 1.2's build
metal-eco: slice_metal-synth slice_metal-gds slice_metal-views metal-nets

# Pictures of the ECO's wires, drawn from the difference of the two releases' GDS of the top: the whole top, and
# the register column where the lane bits are formed; kept in runs/ once they have been looked at
METAL_PICTURES := $(METAL_SLICE)/eco_top.png $(METAL_SLICE)/eco_registers.png

$(METAL_PICTURES) &: $(METAL_SLICE)/final.gds $(SPARE_SLICE)/final.gds scripts/eco_picture.py
	@echo "eco picture: the ECO's wires from $(SPARE_SLICE)/final.gds and $(METAL_SLICE)/final.gds"
	@BEFORE_GDS=$(SPARE_SLICE)/final.gds AFTER_GDS=$(METAL_SLICE)/final.gds TOP=$(slice_TOP) \
	  LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt IMAGES="$(METAL_PICTURES)" BOXES="0,0,438.75,175.5 0,15,45,50" IMAGE_WIDTH=1400 \
	  $(KLAYOUT_RUN) scripts/eco_picture.py > $(METAL_SLICE)/logs/eco_picture.log 2>&1 \
	  || { tail -20 $(METAL_SLICE)/logs/eco_picture.log; rm -f $(METAL_PICTURES); exit 1; }
	@grep -E '^eco picture:' $(METAL_SLICE)/logs/eco_picture.log | grep -v ' 0 added, 0 removed'

.PHONY: metal-pictures
metal-pictures: $(METAL_PICTURES)
	@cp $(METAL_SLICE)/eco_top.png runs/r17_eco_top.png
	@cp $(METAL_SLICE)/eco_registers.png runs/r17_eco_registers.png
	@echo "eco picture: copied to runs/r17_eco_top.png and runs/r17_eco_registers.png"

# Lockstep test with the lane port fault injector bound in, on release 1.3's RTL and on the ECO'd top's routed
# netlist with the partitions' RTL. The netlist is not built from here, so that a missing one fails the run.
# Releases 1.4, 1.3.1, 1.4.1 and 1.4.2 run it on their own top's netlist, at their grade's period, and the last three
# from the crossing's patched copy.
LOCKSTEP_NETLIST ?= $(BUILD)/$(SLICE_DIR)/final.v
LOCKSTEP_DESIGN  ?= $(if $(filter 1.4 1.3.1 1.4.1 1.4.2,$(RELEASE)),$(SLICE_DESIGN),designs/slice_metal.json)
LOCKSTEP_COPY    ?= $(if $(filter 1.3.1 1.4.1 1.4.2,$(RELEASE)),$(BUILD)/eco_crossing,$(METAL_COPY))
lockstep_bench = BUILD=$(BUILD) METAL_COPY=$(LOCKSTEP_COPY) LOCKSTEP_NETLIST=$(LOCKSTEP_NETLIST) PLATFORM_DIR=$(PLATFORM_DIR) \
  LOCKSTEP_BENCH_DESIGN=$(LOCKSTEP_DESIGN) LOCKSTEP_RTL_DESIGN=$(LOCKSTEP_DESIGN) scripts/bench_lockstep $(1)

.PHONY: bench-lockstep bench-lockstep-rtl bench-lockstep-netlist

bench-lockstep-rtl bench-lockstep-netlist: bench-lockstep-%: $(LOCKSTEP_COPY)/applied
	@$(call lockstep_bench,$*)

bench-lockstep: $(LOCKSTEP_COPY)/applied
	@failed=""; \
	for target in rtl netlist; do \
	  $(call lockstep_bench,$$target) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "BENCH LOCKSTEP FAIL:$$failed"; exit 1; fi; \
	echo "BENCH LOCKSTEP PASS: release $(RELEASE)'s RTL and its top's routed netlist"
