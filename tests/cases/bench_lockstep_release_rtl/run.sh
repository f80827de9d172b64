#!/bin/sh
# Release 1.3's testbench against release 1.2's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/bench_lockstep_release_rtl
rm -rf $work
mkdir -p $work

if [ ! -f build/eco_metal/applied ] || [ ! -f build/eco/applied ]; then
  echo "bench_lockstep_release_rtl: FAIL, no patched copies in build/eco and build/eco_metal: run make eco-sources metal-sources"
  exit 1
fi

# Take release 1.2's RTL and the simulation models in place of release 1.3's RTL
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice_eco.json"))["files"]))')
rtl="$rtl sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
case "$rtl" in
  *build/eco_metal/*) echo "bench_lockstep_release_rtl: FAIL, the release 1.2 file list names release 1.3's files"; exit 1 ;;
esac

# Expect the lockstep run to fail on STATUS reads with LOCKSTEP_ERR set and LOCKSTEP_LANE at 000, and on nothing else
echo "bench_lockstep_release_rtl: release 1.3's testbench, test lockstep, on the RTL of designs/slice_eco.json"
status=0
BENCH_DESIGN=designs/slice_metal.json BENCH_BUILD=$work BENCH_RTL="$rtl" \
  scripts/run_bench.sh test=lockstep > $work/check.log 2>&1 || status=$?
cat $work/check.log
log=$(ls $work/test=lockstep*.log 2>/dev/null | head -n 1)
if [ -z "$log" ]; then
  echo "bench_lockstep_release_rtl: FAIL, no log of the lockstep run"
  exit 1
fi
missing=$(grep -c 'LOCKSTEP_LANE 000, LOCKSTEP_ERR 1): LOCKSTEP_ERR must be 1 exactly' "$log")
other=$(grep -e '^ERROR' -e '%Error' "$log" | grep -c -v 'LOCKSTEP_LANE')
echo "bench_lockstep_release_rtl: $missing errors of LOCKSTEP_ERR without LOCKSTEP_LANE, $other errors of other kinds"
if [ "$status" -ne 0 ] && [ "$missing" -gt 0 ] && [ "$other" -eq 0 ] && grep -q '^BENCH FAIL' "$log"; then
  echo "bench_lockstep_release_rtl: PASS, the testbench failed on LOCKSTEP_ERR set with LOCKSTEP_LANE at 000"
else
  echo "bench_lockstep_release_rtl: FAIL, the testbench did not fail on the missing LOCKSTEP_LANE alone"
  exit 1
fi
