# Release 1.3: the lockstep lane ECO, made with spare cells of release 1.2's routed top

METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/lockstep/*.patch))

.PHONY: metal-sources

# Patched copy with release 1.1's patches and then release 1.3's
$(eval $(call patched_copy_rules,$(METAL_COPY),$(METAL_PATCHES)))

metal-sources: $(METAL_COPY)/applied
