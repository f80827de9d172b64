#!/bin/sh
# Patched testbench against release 1.0's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/bench_llr_range_release_rtl
rm -rf $work
mkdir -p $work

if [ ! -f build/eco/applied ]; then
  echo "bench_llr_range_release_rtl: FAIL, no patched testbench in build/eco: run make eco-sources"
  exit 1
fi

# Take release 1.0's RTL and the simulation models in place of the patched RTL
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice.json"))["files"]))')
rtl="$rtl sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
case "$rtl" in
  *build/eco/*) echo "bench_llr_range_release_rtl: FAIL, the release 1.0 file list names patched files"; exit 1 ;;
esac

# Expect the workload run to fail on an LLR of -32
echo "bench_llr_range_release_rtl: patched testbench on the RTL of designs/slice.json"
status=0
BENCH_DESIGN=designs/slice_eco.json BENCH_BUILD=$work BENCH_RTL="$rtl" \
  scripts/run_bench.sh test=workload > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q 'LLR (MSB, LSB) .* below -31' $work/test=workload.log; then
  echo "bench_llr_range_release_rtl: PASS, the testbench failed on an LLR below -31"
else
  echo "bench_llr_range_release_rtl: FAIL, the testbench did not find an LLR below -31"
  exit 1
fi
