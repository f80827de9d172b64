#!/bin/sh
# Group means over the skew bound

cd "$(dirname "$0")/../../.."
case=tests/cases/skew_over_bound
work=build/checks/cases/skew_over_bound
mkdir -p $work

# The func_FF table puts adapt's flops 13.8 ps after lane 0's on average, over the bound of 12 ps; shift_FF is within it
echo "skew_over_bound: arrival tables in $case"
status=0
SKEW_OUT=$work/clock_skew.tsv scripts/check_clock_skew func_FF=$case/func_FF.tsv shift_FF=$case/shift_FF.tsv \
  > $work/check.log 2>&1 || status=$?
cat $work/check.log

# Expect the check to fail on the func_FF spread alone
if [ "$status" -ne 0 ] && grep -q '^flat skew: func_FF: clk_core group means 13.8 ps apart (u_lane0 135.8, u_adapt 149.6), over the bound of 12 ps$' $work/check.log \
  && grep -q '^  shift_FF clk_core .* spread of the group means 2.8 ps .*: pass$' $work/check.log \
  && [ "$(tail -n 1 $work/check.log)" = "CHECK CLOCK SKEW: FAIL (1 findings)" ]; then
  echo "skew_over_bound: PASS, the check failed on the spread of the group means"
else
  echo "skew_over_bound: FAIL, the check passed group means over the bound"
  exit 1
fi
