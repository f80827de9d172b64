#!/bin/sh
# Drops that pass each level's share but not the total

cd "$(dirname "$0")/../../.."
case=tests/cases/ir_split_over_total
work=build/checks/cases/ir_split_over_total
mkdir -p $work

# The reports hold VDD drops of 2.0% at the top and 1.1% in the lane, which sum to 3.1%
echo "ir_split_over_total: reports in $case"
status=0
scripts/check_ir_split slice=$case/slice.json lane=$case/lane.json adapt=$case/adapt.json > $work/check.log 2>&1 || status=$?
cat $work/check.log

# Expect the check to fail on the VDD sum and pass the VSS sum
if [ "$status" -ne 0 ] && grep -q '^ir split: VDD top 2.000 % + lane 1.100 % = 3.100 %.*FAIL$' $work/check.log \
  && grep -q '^ir split: VSS top 1.800 % + lane 0.900 % = 2.700 %.*pass$' $work/check.log; then
  echo "ir_split_over_total: PASS, the check failed on the sum"
else
  echo "ir_split_over_total: FAIL, the check passed drops over the total"
  exit 1
fi
