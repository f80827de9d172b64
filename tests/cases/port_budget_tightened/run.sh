#!/bin/sh
# Port budgets with a tightened exchange budget

cd "$(dirname "$0")/../../.."
work=build/checks/cases/port_budget_tightened
flat=${FLAT_WORK:-build/checks/flat}
mkdir -p $work

# Copy the lane's functional constraints with 850 ps outside the exchange outputs, which leaves 102 ps inside at
# 952 ps and 59 ps at 909 ps
sed '/^set_output_delay .* -max \$outside \[get_ports {xt_west_o\* xt_east_o\*}\]$/ s/-max \$outside/-max 850/' constraints/lane/func.sdc > $work/func.sdc
grep -q -- '-max 850 \[get_ports {xt_west_o' $work/func.sdc || { echo "port_budget_tightened: FAIL, the budget was not changed"; exit 1; }
for session in func_SS func_FF; do
  [ -f $flat/$session/pins.tsv ] || { echo "port_budget_tightened: FAIL, no flat timing in $flat/$session: run make flat-timing"; exit 1; }
  mkdir -p $work/$session
  cp $flat/$session/pins.tsv $work/$session/
done
echo "port_budget_tightened: exchange outputs budgeted at 850 ps outside, in $work/func.sdc"

# Expect the report to fail on the exchange outputs
status=0
BUDGET_LANE_FUNC=$PWD/$work/func.sdc BUDGET_MODES=func FLAT_WORK=$work \
  tclsh scripts/port_budget_report.tcl > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^budgets: func setup: u_lane[0-3]/xt_\(west\|east\)_o.* uses ' $work/check.log \
  && grep -q '^CHECK PORT BUDGETS: FAIL' $work/check.log; then
  echo "port_budget_tightened: PASS, the report failed on the exchange outputs"
else
  echo "port_budget_tightened: FAIL, the report did not fail on the exchange outputs"
  exit 1
fi
