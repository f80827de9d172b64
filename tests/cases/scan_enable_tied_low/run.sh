#!/bin/sh
# Scan flop with its enable tied low

cd "$(dirname "$0")/../../.."
work=build/checks/cases/scan_enable_tied_low
mkdir -p $work

# Damage the placed adaptation partition
GOOD_DEF=${1:-build/adapt/clock.def} BAD_DEF=$work/adapt.def PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  openroad -no_splash -exit tests/cases/scan_enable_tied_low/damage.tcl > $work/damage.log 2>&1
grep '^damage:' $work/damage.log || { echo "scan_enable_tied_low: FAIL, the DEF was not damaged"; exit 1; }

# Expect the shift to fail on exactly one chain
status=0
SCAN_DEF=$work/adapt.def BUILD=build CHECK_WORK=$work/run scripts/check_scan_shift adapt > $work/check.log 2>&1 || status=$?
grep -E 'FAIL|never' $work/check.log
if [ "$status" -ne 0 ] && grep -q 'the pattern never comes out: FAIL' $work/check.log \
   && grep -q '3 of 4 chains shift as traced' $work/check.log; then
  echo "scan_enable_tied_low: PASS, the check failed on the broken chain"
else
  echo "scan_enable_tied_low: FAIL, the check did not catch the broken chain"
  exit 1
fi
