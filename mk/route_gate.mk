# Router violations and unrouted nets of every folder that the landing test routes

ROUTE_GATE_FOLDERS := $(CI_LEVELS) lane_eco $(SPARE_CONFIGS) $(GRADE_CONFIGS) $(CROSSING_CONFIGS) \
  $(addsuffix _spare,$(GRADE_CONFIGS) $(CROSSING_CONFIGS))

.PHONY: check-route $(addprefix check-route-,$(ROUTE_GATE_FOLDERS))

check-route: $(addprefix check-route-,$(ROUTE_GATE_FOLDERS))

# Each folder's final layout, made first: its DEF and the route report of its last stage
$(foreach f,$(ROUTE_GATE_FOLDERS),$(eval check-route-$(f): $(BUILD)/$(f)/final.odb))
$(addprefix check-route-,$(ROUTE_GATE_FOLDERS)): check-route-%:
	@scripts/check_route $* $(BUILD)/$*
