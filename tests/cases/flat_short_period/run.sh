#!/bin/sh
# Flat timing on a shortened core period

cd "$(dirname "$0")/../../.."
work=build/checks/cases/flat_short_period
mkdir -p $work

# Copy the slice's functional constraints with the core clock at 880 ps in place of the grade's period
sed 's/^create_clock -name clk_core -period \$core_period /create_clock -name clk_core -period 880 /' constraints/slice/func.sdc > $work/func.sdc
grep -q -- '-period 880 ' $work/func.sdc || { echo "flat_short_period: FAIL, the period was not changed"; exit 1; }
echo "flat_short_period: core period 880 ps in $work/func.sdc"

# Expect the check to fail on negative setup slack
status=0
FLAT_SDC=$PWD/$work/func.sdc FLAT_WORK=$work FLAT_SESSIONS=func_SS FLAT_JOBS=1 FLAT_THREADS=${FLAT_THREADS:-4} \
  scripts/flat_timing > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^flat: func_SS .* setup (.*) slack -' $work/check.log \
  && grep -q '^CHECK FLAT TIMING: FAIL' $work/check.log; then
  echo "flat_short_period: PASS, the check failed on negative setup slack"
else
  echo "flat_short_period: FAIL, the check did not fail on negative setup slack"
  exit 1
fi
