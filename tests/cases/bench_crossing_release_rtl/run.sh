#!/bin/sh
# The crossing testbench against release 1.4's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/bench_crossing_release_rtl
rm -rf $work
mkdir -p $work

if [ ! -f build/eco_metal/applied ]; then
  echo "bench_crossing_release_rtl: FAIL, no patched copy in build/eco_metal: run make metal-sources"
  exit 1
fi

# Check that the copy is release 1.4's, without the crossing patch
if grep -q unlinked_q build/eco_metal/rtl/mlsd_ahb.sv; then
  echo "bench_crossing_release_rtl: FAIL, build/eco_metal/rtl/mlsd_ahb.sv already holds the crossing patch"
  exit 1
fi

# Run the testbench with the synchronizer model, as make bench-crossing does on the new release's RTL
echo "bench_crossing_release_rtl: the crossing testbench and synchronizer model on build/eco_metal/rtl"
status=0
CROSSING_SYNC=model CROSSING_PLUSARGS= CROSSING_WORK=$work/bench scripts/bench_crossing build/eco_metal/rtl > $work/check.log 2>&1 || status=$?
cat $work/check.log
runs=$(ls $work/bench/seed*.log 2>/dev/null | wc -l)
if [ "$runs" -eq 0 ]; then
  echo "bench_crossing_release_rtl: FAIL, no run logs in $work/bench"
  exit 1
fi

# Expect replayed accesses and no error of another kind than a replay or a slow top register access
verdicts=$(grep -l -E '^BENCH (PASS|FAIL)$' $work/bench/seed*.log | wc -l)
summaries=$(grep -h '^crossing: replays ' $work/bench/seed*.log)
replays=$(echo "$summaries" | sed -n 's/^crossing: replays \([0-9]*\),.*/\1/p' | awk '{ sum += $1 } END { print sum + 0 }')
other=$(echo "$summaries" | sed -n 's/.*without a request \([0-9]*\),.*other errors \([0-9]*\)$/\1 \2/p' \
  | awk '{ sum += $1 + $2 } END { print sum + 0 }')
parsed=$(echo "$summaries" | grep -c 'other errors [0-9]*$')
echo "bench_crossing_release_rtl: $runs runs, $verdicts with a verdict, $replays replayed accesses, $other errors of other kinds"
if [ "$status" -ne 0 ] && [ "$verdicts" -eq "$runs" ] && [ "$parsed" -eq "$runs" ] && [ "$replays" -gt 0 ] \
   && [ "$other" -eq 0 ]; then
  echo "bench_crossing_release_rtl: PASS, the testbench failed on replayed accesses"
else
  echo "bench_crossing_release_rtl: FAIL, the testbench did not fail on replayed accesses alone"
  exit 1
fi
