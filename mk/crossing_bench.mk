# Register crossing testbench on the new release's patched RTL, with the synchronizer model

CROSSING_BENCH_RTL := $(BUILD)/eco_crossing/rtl

.PHONY: bench-crossing
bench-crossing: $(BUILD)/eco_crossing/applied
	@BUILD=$(BUILD) SIM_RUN="$(SIM_RUN)" scripts/bench_crossing $(CROSSING_BENCH_RTL)
