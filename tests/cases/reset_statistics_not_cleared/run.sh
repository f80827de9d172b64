#!/bin/sh
# Statistics memory left uncleared after reset

cd "$(dirname "$0")/../../.."
work=build/checks/cases/reset_statistics_not_cleared
mkdir -p $work

# Keep the clear sequence but drop its writes
sed 's/assign seq_write_o = clear_q || /assign seq_write_o = /' rtl/mlsd_adapt_control.sv > $work/mlsd_adapt_control.sv
if cmp -s rtl/mlsd_adapt_control.sv $work/mlsd_adapt_control.sv; then
  echo "reset_statistics_not_cleared: FAIL, the clear write was not found"
  exit 1
fi

# Expect unknown statistics words after the clear
status=0
RTL_OVERRIDE=rtl/mlsd_adapt_control.sv=$work/mlsd_adapt_control.sv BUILD=build CHECK_WORK=$work/run \
  scripts/check_reset_x > $work/check.log 2>&1 || status=$?
grep -E 'unknown|FAIL' $work/check.log
if [ "$status" -ne 0 ] && grep -q "words of the statistics memory of lane 0 are unknown after the clear" $work/check.log; then
  echo "reset_statistics_not_cleared: PASS, the check failed on the unknown statistics words"
else
  echo "reset_statistics_not_cleared: FAIL, the check did not catch the uncleared memory"
  exit 1
fi
