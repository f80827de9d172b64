#!/bin/sh
# ECO'd top against release 1.2's RTL

cd "$(dirname "$0")/../../.."
work=build/checks/cases/metal_netlist_against_release_rtl
netlist=${BUILD:-build}/slice_metal/final.v
rm -rf $work
mkdir -p $work

if [ ! -f $netlist ]; then
  echo "metal_netlist_against_release_rtl: FAIL, no netlist of the ECO'd top at $netlist"
  exit 1
fi

# Expect the equivalence of the ECO'd top to fail on release 1.2's STATUS register, which has no lane bits
echo "metal_netlist_against_release_rtl: $netlist against the top RTL in flow/slice/rtl.f"
status=0
make --no-print-directory equiv-slice_metal slice_metal_FILES=flow/slice/rtl.f EQUIV_WORK=$work/equiv > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^equiv slice_metal: FAIL, not equivalent (exit 1)' $work/check.log; then
  echo "metal_netlist_against_release_rtl: PASS, the ECO'd top differs from release 1.2's RTL"
else
  echo "metal_netlist_against_release_rtl: FAIL, the equivalence did not tell the ECO'd top from release 1.2's RTL"
  exit 1
fi
