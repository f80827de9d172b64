#!/bin/sh
# Window count cut to 31 bits

cd "$(dirname "$0")/../../.."
work=build/checks/cases/formal_count_31_bits
rm -rf $work
mkdir -p $work/src

# Copy the proofs with their sources and narrow windows_q in the copy
cp -r formal rtl sim $work/src/
sed 's/logic \[31:0\] windows_q;/logic [30:0] windows_q;/' rtl/mlsd_reg.sv > $work/src/rtl/mlsd_reg.sv
if cmp -s rtl/mlsd_reg.sv $work/src/rtl/mlsd_reg.sv; then
  echo "formal_count_31_bits: FAIL, the declaration of windows_q was not found"
  exit 1
fi
echo "formal_count_31_bits: $(diff rtl/mlsd_reg.sv $work/src/rtl/mlsd_reg.sv | grep '^>' | sed 's/^> *//') in $work/src/rtl/mlsd_reg.sv"

# Expect the proof of the top's counters to fail on the window count
status=0
make --no-print-directory formal FORMAL_DIR=$work/src/formal FORMAL_PROOFS=reg_counts FORMAL_WORK=$work/run \
  > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^formal reg_counts: FAIL, status FAIL ' $work/check.log &&
   grep -q 'failed assertion .*windows_step' $work/check.log; then
  echo "formal_count_31_bits: PASS, the proof of the top's counters failed on the window count"
else
  echo "formal_count_31_bits: FAIL, the proof of the top's counters did not fail on the window count"
  exit 1
fi
