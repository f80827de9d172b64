#!/bin/sh
# Statistic count without the carry into its upper half

cd "$(dirname "$0")/../../.."
work=build/checks/cases/formal_stat_count_carry_lost
rm -rf $work
mkdir -p $work/src

# Copy the proofs with their sources and drop the carry of count_low in the copy
cp -r formal rtl sim $work/src/
sed "s/rdata\[63:48\] + 16'd1;/rdata[63:48] + 16'd0;/" rtl/mlsd_adapt_stats.sv > $work/src/rtl/mlsd_adapt_stats.sv
if cmp -s rtl/mlsd_adapt_stats.sv $work/src/rtl/mlsd_adapt_stats.sv; then
  echo "formal_stat_count_carry_lost: FAIL, the upper half of the count was not found"
  exit 1
fi
echo "formal_stat_count_carry_lost: $(diff rtl/mlsd_adapt_stats.sv $work/src/rtl/mlsd_adapt_stats.sv | grep '^>' | sed 's/^> *//') in $work/src/rtl/mlsd_adapt_stats.sv"

# Expect the proof of the statistics words to fail on the count
status=0
make --no-print-directory formal FORMAL_DIR=$work/src/formal FORMAL_PROOFS=stats_words FORMAL_WORK=$work/run \
  > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^formal stats_words: FAIL, status FAIL ' $work/check.log &&
   grep -q 'failed assertion .*count_step' $work/check.log; then
  echo "formal_stat_count_carry_lost: PASS, the proof of the statistics words failed on the count"
else
  echo "formal_stat_count_carry_lost: FAIL, the proof of the statistics words did not fail on the count"
  exit 1
fi
