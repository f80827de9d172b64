#!/bin/sh
# Exchange with one register too many

cd "$(dirname "$0")/../../.."
work=build/checks/cases/exchange_extra_register
mkdir -p $work

# Delay the estimates by one more register before the side outputs
sed -e 's/^\(  logic \[3:0\]\[5:0\] *estimate_q;\)$/\1\n  logic [3:0][5:0]              estimate_late_q;\n  always_ff @(posedge clk_i) estimate_late_q <= estimate_q;/' \
    -e 's/xt_west_o <= estimate_q;/xt_west_o <= estimate_late_q;/' \
    -e 's/xt_east_o <= estimate_q;/xt_east_o <= estimate_late_q;/' \
    rtl/mlsd_lane_front.sv > $work/mlsd_lane_front.sv
if [ "$(grep -c estimate_late_q $work/mlsd_lane_front.sv)" -ne 4 ]; then
  echo "exchange_extra_register: FAIL, the exchange registers were not found"
  exit 1
fi

# Expect every pair one cycle later and the check to fail
status=0
RTL_OVERRIDE=rtl/mlsd_lane_front.sv=$work/mlsd_lane_front.sv BUILD=build CHECK_WORK=$work/run CHECK_THREADS=${CHECK_THREADS:-4} \
  scripts/check_exchange_latency > $work/check.log 2>&1 || status=$?
grep -E 'first symbol|FAIL' $work/check.log
pairs=$(grep -c 'first symbol: .*product register 6, .*: FAIL' $work/check.log)
if [ "$status" -ne 0 ] && [ "$pairs" -eq 6 ]; then
  echo "exchange_extra_register: PASS, the check counted the extra register on all 6 pairs and failed"
else
  echo "exchange_extra_register: FAIL, the check did not count the extra register"
  exit 1
fi
