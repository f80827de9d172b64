#!/bin/sh
# Spare group in a channel of the top

cd "$(dirname "$0")/../../.."
case=tests/cases/spare_group_in_channel
work=build/checks/cases/spare_group_in_channel
source=${BUILD:-build}/slice_spare/final.def
lefs="${BUILD:-build}/lane_spare/lane.lef ${BUILD:-build}/adapt_spare/adapt.lef"
group=01
rm -rf $work
mkdir -p $work

for file in $source $lefs; do
  if [ ! -f $file ]; then
    echo "spare_group_in_channel: FAIL, no $file"
    exit 1
  fi
done

# Move every cell of one group into the channel between the two partitions farthest left
if ! python3 $case/move_group.py $source $work/final.def $group $work/moved.txt $lefs; then
  echo "spare_group_in_channel: FAIL, the changed copy was not written"
  exit 1
fi

# Expect the check to fail on each moved cell
status=0
scripts/check_spares slice $work/final.def $lefs > $work/check.log 2>&1 || status=$?
cat $work/check.log
missed=0
while read -r name; do
  grep -q "^spares slice: $name in the channel between " $work/check.log || missed=$((missed + 1))
done < $work/moved.txt
moved=$(wc -l < $work/moved.txt)
if [ "$status" -eq 1 ] && [ "$missed" -eq 0 ]; then
  echo "spare_group_in_channel: PASS, the check found all $moved cells of group $group in a channel"
else
  echo "spare_group_in_channel: FAIL, the check missed $missed of the $moved cells of group $group in a channel"
  exit 1
fi
