#!/bin/sh
# STAT_COUNT carry mutant against the long statistics run

cd "$(dirname "$0")/../../.."
name=stat_count_carry_mutant
work=build/checks/cases/$name
rm -rf $work
mkdir -p $work

if [ ! -f build/eco/applied ]; then
  echo "$name: FAIL, no patched sources in build/eco: run make eco-sources"
  exit 1
fi

# Copy release 1.1's RTL and keep the upper half of every count from stepping at the carry
cp -r build/eco/rtl $work/rtl
if ! patch -p1 -s -F0 --no-backup-if-mismatch -d $work < tests/cases/$name/count_carry.patch; then
  echo "$name: FAIL, the patch does not apply to build/eco/rtl"
  exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice_eco.json"))["files"]))' | sed "s|build/eco/rtl/|$work/rtl/|g")
rtl="$rtl sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
case "$rtl" in
  *build/eco/rtl/*) echo "$name: FAIL, the file list still names unpatched files"; exit 1 ;;
esac

# Expect every lane to match below the carry and to differ past it
echo "$name: long statistics run on the patched copy in $work/rtl"
status=0
BENCH_DESIGN=designs/slice_eco.json BENCH_BUILD=$work BENCH_RTL="$rtl" BENCH_RUNS_FILE=tb/long_runs.txt \
  scripts/run_bench.sh test=stat_count > $work/check.log 2>&1 || status=$?
cat $work/check.log
log=$(ls $work/test=stat_count*.log 2>/dev/null | head -n 1)
if [ -z "$log" ]; then
  echo "$name: FAIL, the run left no log"
  exit 1
fi
grep -E '^\[.*\] lane [0-3] (below|past) the carry:' $log | sed 's/^\[[^]]*\] //'
caught=0
for lane in 0 1 2 3; do
  if grep -q "lane $lane below the carry: .*: pass" $log && grep -q "lane $lane past the carry: .*: FAIL" $log; then
    caught=$((caught + 1))
  fi
done
if [ "$status" -ne 0 ] && [ "$caught" -eq 4 ]; then
  echo "$name: PASS, the run failed past the carry in all 4 lanes and matched below it"
else
  echo "$name: FAIL, the run caught the carry mutant in $caught of 4 lanes"
  exit 1
fi
