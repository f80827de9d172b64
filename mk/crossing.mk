# Releases 1.3.1, 1.4.1 and 1.4.2: the register crossing mended, with the top laid out again from synthesis at each
# speed grade beside the partitions of release 1.3 and release 1.4

CROSSING_COPY    := $(BUILD)/eco_crossing
CROSSING_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/crossing/*.patch))
CROSSING_TOPS    := slice_crossing slice_crossing_g110

.PHONY: crossing crossing-sources $(foreach t,$(CROSSING_TOPS),$(t)_spare-gds $(t)_spare-views)

# Patched copy with the patches of releases 1.1 and 1.3, then the crossing's
$(eval $(call patched_copy_rules,$(CROSSING_COPY),$(CROSSING_PATCHES)))

crossing-sources: $(CROSSING_COPY)/applied

$(CROSSING_COPY)/slice.f: $(CROSSING_COPY)/applied flow/slice/rtl.f
	@sed -e 's|^rtl/|$(CROSSING_COPY)/rtl/|' flow/slice/rtl.f > $@

# The top's flow from synthesis: at 1.05 GHz beside release 1.2's spare partitions, which release 1.3 keeps, and
# at 1.10 GHz beside the grade's
slice_crossing_SYNTH_GRADE      :=
slice_crossing_GRADE            :=
slice_crossing_VIEW_ENV         := LANE_VIEW_DIR=$(SPARE_LANE) ADAPT_VIEW_DIR=$(SPARE_ADAPT) SPARE_REACH=1 KEEP_PORT_BUFFERS=1
slice_crossing_PARTITION_VIEWS  := $(SPARE_PARTITION_VIEWS)
slice_crossing_PARTITIONS       := $(SPARE_LANE) $(SPARE_ADAPT)
slice_crossing_g110_SYNTH_GRADE := g110
slice_crossing_g110_GRADE       := g110
slice_crossing_g110_VIEW_ENV    := $(GRADE_VIEW_ENV) SPARE_REACH=1 KEEP_PORT_BUFFERS=1
slice_crossing_g110_PARTITION_VIEWS := $(GRADE_PARTITION_VIEWS)
slice_crossing_g110_PARTITIONS  := $(GRADE_LANE) $(GRADE_ADAPT)

# Release 1.4.2: the 1.10 GHz top routed against abstracts that also hold each partition's own cuts at its pins,
# so that the router keeps the top's cuts clear of them
CUT_LEFS := $(GRADE_LANE)/lane_cuts.lef $(GRADE_ADAPT)/adapt_cuts.lef
ifneq ($(RELEASE),1.4.1)
slice_crossing_g110_VIEW_ENV        += LANE_LEF=$(GRADE_LANE)/lane_cuts.lef ADAPT_LEF=$(GRADE_ADAPT)/adapt_cuts.lef
slice_crossing_g110_PARTITION_VIEWS += $(CUT_LEFS)
endif

# An abstract with the level's cuts within 0.1 um of each signal pin, from its GDS; release 1.4.2 also hands
# these abstracts over, the top's among them
ABSTRACT_CUT_LEFS := $(CUT_LEFS) $(BUILD)/slice_crossing_g110_spare/slice_cuts.lef

$(ABSTRACT_CUT_LEFS:.lef=.stamp): %_cuts.stamp: FORCE
	@scripts/stamp $@ scripts/cut_obstructions.py $(dir $@)$(notdir $*).lef $(dir $@)final.gds

$(ABSTRACT_CUT_LEFS): %_cuts.lef: %_cuts.stamp
	@LEF_IN=$*.lef GDS=$(dir $@)final.gds LEF_OUT=$@ $(KLAYOUT_RUN) scripts/cut_obstructions.py > $*_cuts.log 2>&1 \
	  || { cat $*_cuts.log; rm -f $@; exit 1; }
	@sed 's|^|$(notdir $(patsubst %/,%,$(dir $@))): |' $*_cuts.log

$(foreach f,$(ABSTRACT_CUT_LEFS),$(eval $(f:.lef=.stamp): $(subst _cuts.lef,.lef,$(f)) $(dir $(f))final.gds))

.SECONDARY: $(ABSTRACT_CUT_LEFS:.lef=.stamp)

$(foreach t,$(CROSSING_TOPS),$(eval $(t)_TOP        := $(slice_TOP)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_MACROS     := $(slice_MACROS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_BLACKBOXES := $(slice_BLACKBOXES)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_FILES      := $(CROSSING_COPY)/slice.f))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_SDC        := $(slice_SDC)))
$(foreach t,$(CROSSING_TOPS),$(eval $(BUILD)/$(t)/synth.stamp: $(CROSSING_COPY)/slice.f))
$(foreach t,$(CROSSING_TOPS),$(foreach s,$(STAGES),$(eval $(t)_$(s)_VIEWS := $($(t)_PARTITION_VIEWS))))

$(foreach t,$(CROSSING_TOPS),$(eval $(call synth_rules,$(t))))
$(foreach t,$(CROSSING_TOPS),$(foreach s,$(STAGES),$(eval $(call stage_rules,$(t),$(s)))))

# Spare cells of release 1.2's plan on each routed top, then views, GDS and the hand-off constraints
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_START       := $(BUILD)/$(t)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_GRADE       := $($(t)_GRADE)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_VIEW_ENV    := $($(t)_VIEW_ENV)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_VIEWS       := $($(t)_PARTITION_VIEWS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_final_VIEWS := $($(t)_PARTITION_VIEWS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_BLOCKS      := $(addsuffix /final.gds,$($(t)_PARTITIONS))))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_LEFS        := $(join $($(t)_PARTITIONS),/lane.lef /adapt.lef)))

$(foreach t,$(CROSSING_TOPS),$(eval $(call spare_rules,slice,$(t)_spare)))
$(foreach t,$(CROSSING_TOPS),$(eval $(call spare_views_rules,slice,$(t)_spare)))
$(foreach t,$(CROSSING_TOPS),$(eval $(call spare_gds_rules,slice,$(t)_spare)))
$(foreach t,$(CROSSING_TOPS),$(eval $(call handoff_sdc_rules,slice,$(t)_spare)))

# Equivalence of each routed top with the crossing's patched RTL
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_TOP             := $(slice_TOP)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_MACROS          := $(slice_MACROS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_BLACKBOXES      := $(slice_BLACKBOXES)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_FILES           := $(CROSSING_COPY)/slice.f))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_EQUIV_CLOCKS    := $(slice_EQUIV_CLOCKS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(t)_spare_EQUIV_CONSTANTS := $(slice_EQUIV_CONSTANTS)))
$(foreach t,$(CROSSING_TOPS),$(eval $(call equiv_rules,$(t)_spare)))

# Spare map of each top, for the hand-off
$(foreach t,$(CROSSING_TOPS),$(eval $(BUILD)/$(t)_spare/spare_map.stamp: $(BUILD)/$(t)_spare/final.odb FORCE))
$(foreach t,$(CROSSING_TOPS),$(BUILD)/$(t)_spare/spare_map.stamp):
	@scripts/stamp $@ scripts/spare_map.py scripts/def_reader.py scripts/spare_plan.py flow/spares/mix.tsv \
	  flow/spares/levels.tsv $(dir $@)final.def

$(foreach t,$(CROSSING_TOPS),$(BUILD)/$(t)_spare/spare_map.tsv): %/spare_map.tsv: %/spare_map.stamp
	@python3 scripts/spare_map.py slice $*/final.def $@

.SECONDARY: $(foreach t,$(CROSSING_TOPS),$(BUILD)/$(t)_spare/spare_map.stamp)

# Each top with its views and GDS
.PHONY: crossing-g105 crossing-g110
crossing-g105: slice_crossing_spare-gds slice_crossing_spare-views
crossing-g110: slice_crossing_g110_spare-gds slice_crossing_g110_spare-views
crossing: crossing-g105 crossing-g110
