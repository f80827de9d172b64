# Release that make signoff, the own checks and the hand-off take: 1.4.2, release 1.4 with the register crossing
# mended and the top's cuts clear of the partitions' own at their pins, unless another release is given
# (RELEASE=1.3.1 for the mended crossing at 1.05 GHz, or 1.4.1, 1.4, 1.3, 1.2, 1.1, 1.0)

RELEASE ?= 1.4.2

# Folders of the ECO: the patched sources, and the lane and slice of release 1.1
ECO_COPY  := $(BUILD)/eco
ECO_LANE  := $(BUILD)/lane_eco
ECO_SLICE := $(BUILD)/slice_eco

# Folders of release 1.3: the copy with both releases' patches, and the ECO'd top
METAL_COPY  := $(BUILD)/eco_metal
METAL_SLICE := $(BUILD)/slice_metal

# Levels and folders of release 1.4, the 1.10 GHz grade: each level's flow, then its spare stage
GRADE_LEVELS := lane adapt slice
GRADE_LANE   := $(BUILD)/lane_g110_spare
GRADE_ADAPT  := $(BUILD)/adapt_g110_spare
GRADE_SLICE  := $(BUILD)/slice_g110_spare

# Levels and folders of the spare cells of release 1.2
SPARE_LEVELS := lane adapt slice
SPARE_LANE  := $(BUILD)/lane_spare
SPARE_ADAPT := $(BUILD)/adapt_spare
SPARE_SLICE := $(BUILD)/slice_spare

ifeq ($(RELEASE),1.0)
LANE_DIR     := lane
ADAPT_DIR    := adapt
SLICE_DIR    := slice
LANE_CONFIG  := lane
ADAPT_CONFIG := adapt
SLICE_CONFIG := slice
SLICE_GDS_DIR := slice
SLICE_DESIGN := designs/slice.json
BENCH_BUILD  := $(BUILD)/bench
FLAT_WORK    ?= $(BUILD)/checks/flat
SOURCES      :=
RELEASE_GRADE :=
else ifeq ($(RELEASE),1.1)
LANE_DIR     := lane_eco
ADAPT_DIR    := adapt
SLICE_DIR    := slice
LANE_CONFIG  := lane_eco
ADAPT_CONFIG := adapt
SLICE_CONFIG := slice_eco
SLICE_GDS_DIR := slice_eco
SLICE_DESIGN := designs/slice_eco.json
BENCH_BUILD  := $(BUILD)/bench_eco
FLAT_WORK    ?= $(BUILD)/checks/flat_eco
SOURCES      := $(ECO_COPY)/applied
RELEASE_GRADE :=
else ifeq ($(RELEASE),1.2)
LANE_DIR     := lane_spare
ADAPT_DIR    := adapt_spare
SLICE_DIR    := slice_spare
LANE_CONFIG  := lane_spare
ADAPT_CONFIG := adapt_spare
SLICE_CONFIG := slice_spare
SLICE_GDS_DIR := slice_spare
SLICE_DESIGN := designs/slice_eco.json
BENCH_BUILD  := $(BUILD)/bench_eco
FLAT_WORK    ?= $(BUILD)/checks/flat_spare
SOURCES      := $(ECO_COPY)/applied
RELEASE_GRADE :=
else ifeq ($(RELEASE),1.3)
LANE_DIR     := lane_spare
ADAPT_DIR    := adapt_spare
SLICE_DIR    := slice_metal
LANE_CONFIG  := lane_spare
ADAPT_CONFIG := adapt_spare
SLICE_CONFIG := slice_metal
SLICE_GDS_DIR := slice_metal
SLICE_DESIGN := designs/slice_metal.json
BENCH_BUILD  := $(BUILD)/bench_metal
FLAT_WORK    ?= $(BUILD)/checks/flat_metal
SOURCES      := $(METAL_COPY)/applied
RELEASE_GRADE :=
else ifeq ($(RELEASE),1.4)
LANE_DIR     := lane_g110_spare
ADAPT_DIR    := adapt_g110_spare
SLICE_DIR    := slice_g110_spare
LANE_CONFIG  := lane_g110
ADAPT_CONFIG := adapt_g110
SLICE_CONFIG := slice_g110
SLICE_GDS_DIR := slice_g110_spare
SLICE_DESIGN := designs/slice_g110.json
BENCH_BUILD  := $(BUILD)/bench_g110
FLAT_WORK    ?= $(BUILD)/checks/flat_g110
SOURCES      := $(METAL_COPY)/applied
RELEASE_GRADE := g110
else ifeq ($(RELEASE),1.3.1)
LANE_DIR     := lane_spare
ADAPT_DIR    := adapt_spare
SLICE_DIR    := slice_crossing_spare
LANE_CONFIG  := lane_spare
ADAPT_CONFIG := adapt_spare
SLICE_CONFIG := slice_crossing
SLICE_GDS_DIR := slice_crossing_spare
SLICE_DESIGN := designs/slice_crossing.json
BENCH_BUILD  := $(BUILD)/bench_crossing
FLAT_WORK    ?= $(BUILD)/checks/flat_crossing
SOURCES      := $(BUILD)/eco_crossing/applied
RELEASE_GRADE :=
else ifneq ($(filter 1.4.1 1.4.2,$(RELEASE)),)
LANE_DIR     := lane_g110_spare
ADAPT_DIR    := adapt_g110_spare
SLICE_DIR    := slice_crossing_g110_spare
LANE_CONFIG  := lane_g110
ADAPT_CONFIG := adapt_g110
SLICE_CONFIG := slice_crossing_g110
SLICE_GDS_DIR := slice_crossing_g110_spare
SLICE_DESIGN := designs/slice_crossing_g110.json
BENCH_BUILD  := $(BUILD)/bench_crossing_g110
FLAT_WORK    ?= $(BUILD)/checks/flat_crossing_g110
SOURCES      := $(BUILD)/eco_crossing/applied
RELEASE_GRADE := g110
else
$(error RELEASE is $(RELEASE), and make knows releases 1.0, 1.1, 1.2, 1.3, 1.4, 1.3.1, 1.4.1 and 1.4.2)
endif
export LANE_DIR ADAPT_DIR SLICE_DIR

# Folder of a level's layout in the release
level_dir = $(if $(filter lane,$(1)),$(LANE_DIR),$(if $(filter adapt,$(1)),$(ADAPT_DIR),$(SLICE_DIR)))
