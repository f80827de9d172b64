# Layers of release 1.3's slice GDS against release 1.2's

BEFORE         ?= $(SPARE_SLICE)/final.gds
AFTER          ?= $(METAL_SLICE)/final.gds
BEFORE_RELEASE ?= 1.2
AFTER_RELEASE  ?= 1.3
CHANGED_LAYERS ?= $(METAL_SLICE)/changed_layers.tsv

# The partitions must be equal on every layer, and the top on its base layers and partition placements.
# The report lists every layer of each level and whether it changed, for the hand-off.
.PHONY: check-gds-layers
check-gds-layers: $(BEFORE) $(AFTER)
	@start=$$(date +%s); \
	BEFORE_GDS=$(BEFORE) AFTER_GDS=$(AFTER) TOP=$(slice_TOP) PARTITIONS="$(lane_TOP) $(adapt_TOP)" \
	  BEFORE_NAME=$(BEFORE_RELEASE) AFTER_NAME=$(AFTER_RELEASE) REPORT=$(CHANGED_LAYERS) \
	  $(KLAYOUT_RUN) scripts/compare_gds.py; status=$$?; \
	echo "check-gds-layers: done in $$(( $$(date +%s) - start )) s"; exit $$status
