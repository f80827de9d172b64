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

# Check that release 1.2's file list names none of release 1.3's files
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice_eco.json"))["files"]))')
case "$rtl" in
  *build/eco_metal/*) echo "bench_lockstep_release_rtl: FAIL, the release 1.2 file list names release 1.3's files"; exit 1 ;;
esac

# Run the lockstep test with the fault injector, as make bench-lockstep does, on release 1.2's RTL
echo "bench_lockstep_release_rtl: release 1.3's testbench and fault injector, test lockstep, on the RTL of designs/slice_eco.json"
status=0
LOCKSTEP_RTL_DESIGN=designs/slice_eco.json LOCKSTEP_WORK=$work/bench scripts/bench_lockstep rtl > $work/check.log 2>&1 \
  || status=$?
cat $work/check.log
log=$(ls $work/bench/test=lockstep*.log 2>/dev/null | head -n 1)
if [ -z "$log" ]; then
  echo "bench_lockstep_release_rtl: FAIL, no log of the lockstep run"
  exit 1
fi

# Expect failures on STATUS reads with LOCKSTEP_ERR set and LOCKSTEP_LANE at 000, after faults that were forced
missing=$(grep -c 'LOCKSTEP_LANE 000, LOCKSTEP_ERR 1): LOCKSTEP_ERR must be 1 exactly' "$log")
other=$(grep -e '^ERROR' -e '%Error' "$log" | grep -c -v 'LOCKSTEP_LANE')
forced=$(grep -c 'forced to 1 in lanes' "$log")
echo "bench_lockstep_release_rtl: $forced faults forced, $missing errors of LOCKSTEP_ERR without LOCKSTEP_LANE, $other errors of other kinds"
if [ "$status" -ne 0 ] && [ "$forced" -gt 0 ] && [ "$missing" -gt 0 ] && [ "$other" -eq 0 ] && grep -q '^BENCH FAIL' "$log"; then
  echo "bench_lockstep_release_rtl: PASS, the testbench failed on LOCKSTEP_ERR set with LOCKSTEP_LANE at 000"
else
  echo "bench_lockstep_release_rtl: FAIL, the testbench did not fail on the missing LOCKSTEP_LANE alone"
  exit 1
fi
