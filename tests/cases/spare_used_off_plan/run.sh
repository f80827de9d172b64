#!/bin/sh
# Spare in use that the ECO's plan leaves out

cd "$(dirname "$0")/../../.."
work=build/checks/cases/spare_used_off_plan
build=${BUILD:-build}
spare=spare_g01_ao22_2
rm -rf $work
mkdir -p $work

if [ ! -f $build/slice_metal/final.def ]; then
  echo "spare_used_off_plan: FAIL, no $build/slice_metal/final.def"
  exit 1
fi

# Drop the spare's row from a copy of the plan
grep -v "^$spare	" flow/slice/lockstep_eco.tsv > $work/lockstep_eco.tsv
if [ "$(wc -l < $work/lockstep_eco.tsv)" -ne "$(( $(wc -l < flow/slice/lockstep_eco.tsv) - 1 ))" ]; then
  echo "spare_used_off_plan: FAIL, the plan has no single row for $spare"
  exit 1
fi

# Expect the check to find the spare in use outside the plan
status=0
scripts/check_spares slice --used $work/lockstep_eco.tsv $build/slice_metal/final.def \
  $build/lane_spare/lane.lef $build/adapt_spare/adapt.lef > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -eq 1 ] && grep -q "^spares slice: $spare/Y drives net .*the ECO's plan does not use the spare" $work/check.log; then
  echo "spare_used_off_plan: PASS, the check found $spare in use outside the plan"
else
  echo "spare_used_off_plan: FAIL, the check did not find $spare in use outside the plan"
  exit 1
fi
