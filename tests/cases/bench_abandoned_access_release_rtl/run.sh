#!/bin/sh
# Register crossing testbench against release 1.4's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/bench_abandoned_access_release_rtl
rm -rf $work
mkdir -p $work

if [ ! -f build/eco_metal/applied ] || [ ! -f build/eco_crossing/applied ]; then
  echo "bench_abandoned_access_release_rtl: FAIL, no patched copies in build/eco_metal and build/eco_crossing: run make metal-sources crossing-sources"
  exit 1
fi
if ! grep -q 'task automatic test_abandoned_access' build/eco_crossing/tb/mlsd_slice_tb.sv; then
  echo "bench_abandoned_access_release_rtl: FAIL, the testbench in build/eco_crossing has no abandoned access test"
  exit 1
fi

# Describe release 1.4's RTL with the new testbench and its two runs of the case
python3 - designs/slice_g110.json $work/design.json <<'PY' || { echo "bench_abandoned_access_release_rtl: FAIL, no design description"; exit 1; }
import json, sys
design = json.load(open(sys.argv[1]))
if any(not name.startswith("build/eco_metal/") for name in design["files"]):
    sys.exit("the release 1.4 file list names files outside build/eco_metal")
design["bench"]["files"] = [name.replace("build/eco_metal/", "build/eco_crossing/") for name in design["bench"]["files"]]
design["bench"]["plusargs"] = ["+test=fabric_reset +seed=5", "+test=abandoned_access"]
json.dump(design, open(sys.argv[2], "w"), indent=2)
PY

# Run both, expecting each to fail on the CTRL read after the fabric reset
echo "bench_abandoned_access_release_rtl: the new testbench on the RTL of designs/slice_g110.json"
status=0
BENCH_DESIGN=$work/design.json BENCH_BUILD=$work/bench scripts/run_bench.sh > $work/check.log 2>&1 || status=$?
cat $work/check.log
failed=""
for name in "test=fabric_reset,seed=5" "test=abandoned_access"; do
  log="$work/bench/$name.log"
  if [ ! -f "$log" ]; then
    echo "bench_abandoned_access_release_rtl: no log of $name"
    failed="$failed $name"
    continue
  fi
  ctrl=$(grep -c '^ERROR .*CTRL read in the first cycle after the fabric reset' "$log")
  other=$(grep -e '^ERROR' -e '%Error' -e 'Assertion failed' "$log" \
    | grep -c -v -e 'CTRL read in the first cycle after the fabric reset' -e 'AHB 0x010: no response after')
  echo "bench_abandoned_access_release_rtl: $name: $ctrl errors of the CTRL read, $other errors of other kinds"
  if [ "$ctrl" -eq 0 ] || [ "$other" -ne 0 ] || ! grep -q '^BENCH FAIL' "$log"; then
    failed="$failed $name"
  fi
done
if [ "$status" -ne 0 ] && [ -z "$failed" ]; then
  echo "bench_abandoned_access_release_rtl: PASS, both runs failed on the CTRL read after the fabric reset alone"
else
  echo "bench_abandoned_access_release_rtl: FAIL, not every run failed on the CTRL read alone:$failed"
  exit 1
fi
