# Layers of release 1.3's slice GDS against release 1.2's

BEFORE         ?= $(SPARE_SLICE)/final.gds
AFTER          ?= $(METAL_SLICE)/final.gds
BEFORE_RELEASE ?= 1.2
AFTER_RELEASE  ?= 1.3
CHANGED_LAYERS ?= $(METAL_SLICE)/changed_layers.tsv

# The partitions must be equal on every layer, and the top on its base layers and partition placements.
# The report lists every layer of each level and whether it changed, for the hand-off; it is kept only after
# a comparison that passed, with the comparison's log beside it.
$(CHANGED_LAYERS:.tsv=.stamp): $(BEFORE) $(AFTER) FORCE
	@scripts/stamp $@ scripts/compare_gds.py scripts/gds_cells.py $(BEFORE) $(AFTER) -- $(BEFORE_RELEASE) $(AFTER_RELEASE)

$(CHANGED_LAYERS): $(CHANGED_LAYERS:.tsv=.stamp)
	@start=$$(date +%s); \
	BEFORE_GDS=$(BEFORE) AFTER_GDS=$(AFTER) TOP=$(slice_TOP) PARTITIONS="$(lane_TOP) $(adapt_TOP)" \
	  BEFORE_NAME=$(BEFORE_RELEASE) AFTER_NAME=$(AFTER_RELEASE) REPORT=$@ \
	  $(KLAYOUT_RUN) scripts/compare_gds.py > $(@:.tsv=.log) 2>&1; status=$$?; \
	grep -v -E '^gds layers: .* (same|same, routing)$$' $(@:.tsv=.log); \
	echo "check-gds-layers: done in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

.PHONY: check-gds-layers
check-gds-layers: $(CHANGED_LAYERS)
	@tail -n 1 $(<:.tsv=.log)
