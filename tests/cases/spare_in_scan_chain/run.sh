#!/bin/sh
# Spare flip-flop in a scan chain

cd "$(dirname "$0")/../../.."
case=tests/cases/spare_in_scan_chain
work=build/checks/cases/spare_in_scan_chain
source=${BUILD:-build}/lane_spare/final.def
spare=spare_g01_dff_1
rm -rf $work
mkdir -p $work

if [ ! -f $source ]; then
  echo "spare_in_scan_chain: FAIL, no $source"
  exit 1
fi

# Take the spare's SI off its tie net and put it on a functional register's SI net
if ! python3 $case/join_scan_chain.py $source $work/final.def $spare; then
  echo "spare_in_scan_chain: FAIL, the changed copy was not written"
  exit 1
fi

# Expect the check to fail on the spare in the scan chain
status=0
scripts/check_spares lane $work/final.def $PLATFORM_DIR/lef/fakeram7_128x64.lef > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -eq 1 ] && grep -q "^spares lane: $spare in a scan chain (net " $work/check.log; then
  echo "spare_in_scan_chain: PASS, the check found $spare in a scan chain"
else
  echo "spare_in_scan_chain: FAIL, the check did not find $spare in a scan chain"
  exit 1
fi
