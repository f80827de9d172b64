# Release that make signoff, the own checks and the hand-off take: 1.1, the LLR saturation ECO on
# release 1.0's layout, unless RELEASE=1.0 is given

RELEASE ?= 1.1

# Folders of the ECO: the patched sources, and the lane and slice of release 1.1
ECO_COPY  := $(BUILD)/eco
ECO_LANE  := $(BUILD)/lane_eco
ECO_SLICE := $(BUILD)/slice_eco

ifeq ($(RELEASE),1.0)
LANE_DIR     := lane
LANE_CONFIG  := lane
SLICE_CONFIG := slice
SLICE_GDS_DIR := slice
SLICE_DESIGN := designs/slice.json
BENCH_BUILD  := $(BUILD)/bench
FLAT_WORK    ?= $(BUILD)/checks/flat
SOURCES      :=
else ifeq ($(RELEASE),1.1)
LANE_DIR     := lane_eco
LANE_CONFIG  := lane_eco
SLICE_CONFIG := slice_eco
SLICE_GDS_DIR := slice_eco
SLICE_DESIGN := designs/slice_eco.json
BENCH_BUILD  := $(BUILD)/bench_eco
FLAT_WORK    ?= $(BUILD)/checks/flat_eco
SOURCES      := $(ECO_COPY)/applied
else
$(error RELEASE is $(RELEASE), and make knows releases 1.0 and 1.1)
endif
export LANE_DIR

# Folder of a level's layout in the release
level_dir = $(if $(filter lane,$(1)),$(LANE_DIR),$(1))
