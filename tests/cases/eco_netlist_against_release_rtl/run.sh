#!/bin/sh
# ECO'd lane against release 1.0's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/eco_netlist_against_release_rtl
netlist=${BUILD:-build}/lane_eco/final.v
rm -rf $work
mkdir -p $work

if [ ! -f $netlist ]; then
  echo "eco_netlist_against_release_rtl: FAIL, no netlist of the ECO'd lane at $netlist"
  exit 1
fi

# Expect the equivalence of the ECO'd lane to fail on release 1.0's saturation
echo "eco_netlist_against_release_rtl: $netlist against the lane RTL in flow/lane/rtl.f"
status=0
make --no-print-directory equiv-lane_eco lane_eco_FILES=flow/lane/rtl.f EQUIV_WORK=$work/equiv > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^equiv lane_eco: FAIL, not equivalent (exit 1)' $work/check.log; then
  echo "eco_netlist_against_release_rtl: PASS, the ECO'd lane differs from release 1.0's RTL"
else
  echo "eco_netlist_against_release_rtl: FAIL, the equivalence did not tell the ECO'd lane from release 1.0's RTL"
  exit 1
fi
