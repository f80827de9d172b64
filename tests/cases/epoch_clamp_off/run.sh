#!/bin/sh
# Epoch clamp at 21 against the long epoch runs

cd "$(dirname "$0")/../../.."
name=epoch_clamp_off
work=build/checks/cases/$name
rm -rf $work
mkdir -p $work

if [ ! -f build/eco/applied ]; then
  echo "$name: FAIL, no patched sources in build/eco: run make eco-sources"
  exit 1
fi

# Copy release 1.1's RTL and let EPOCH values above 20 act as 21
cp -r build/eco/rtl $work/rtl
if ! patch -p1 -s -F0 --no-backup-if-mismatch -d $work < tests/cases/$name/clamp_at_21.patch; then
  echo "$name: FAIL, the patch does not apply to build/eco/rtl"
  exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/slice_eco.json"))["files"]))' | sed "s|build/eco/rtl/|$work/rtl/|g")
rtl="$rtl sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
case "$rtl" in
  *build/eco/rtl/*) echo "$name: FAIL, the file list still names unpatched files"; exit 1 ;;
esac

# Expect the run at 20 to pass and the runs above 20 to miss the end of the first epoch
echo "$name: long epoch runs on the patched copy in $work/rtl"
status=0
BENCH_DESIGN=designs/slice_eco.json BENCH_BUILD=$work BENCH_RTL="$rtl" BENCH_RUNS_FILE=tb/long_runs.txt BENCH_JOBS=3 \
  scripts/run_bench.sh test=epoch_clamp > $work/check.log 2>&1 || status=$?
cat $work/check.log
missed=0
for setting in 21 31; do
  log=$(ls $work/test=epoch_clamp,epoch=$setting,*.log 2>/dev/null | head -n 1)
  if [ -n "$log" ] && grep -q "^FAIL test=epoch_clamp,epoch=$setting," $work/check.log \
      && grep -q "ERROR .*first epoch from ADAPT_EN rising: ADAPT_BUSY still 0" $log; then
    missed=$((missed + 1))
  fi
done
if [ "$status" -ne 0 ] && [ "$missed" -eq 2 ] && grep -q '^PASS test=epoch_clamp,epoch=20,' $work/check.log; then
  echo "$name: PASS, the runs at EPOCH 21 and 31 found no epoch end at 2**20 cycles, and the run at 20 passed"
else
  echo "$name: FAIL, $missed of the 2 runs above 20 caught the clamp, or the run at 20 did not pass"
  exit 1
fi
