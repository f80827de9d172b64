#!/bin/sh
# Top of the ECO'd slice with one instance moved

cd "$(dirname "$0")/../../.."
work=build/checks/cases/top_changed
before=${BUILD:-build}/slice/final.gds
after=${BUILD:-build}/slice_eco/final.gds
rm -rf $work
mkdir -p $work

for gds in $before $after; do
  if [ ! -f $gds ]; then
    echo "top_changed: FAIL, no $gds"
    exit 1
  fi
done

# Move one instance of the top in a copy of release 1.1's slice GDS
if ! SOURCE_GDS=$after CHANGED_GDS=$work/changed.gds TOP=mlsd_slice klayout -zz -r tests/cases/top_changed/shift_instance.py; then
  echo "top_changed: FAIL, the changed copy was not written"
  exit 1
fi

# Expect the check of the unchanged top to fail on the moved instance
status=0
BEFORE_GDS=$before AFTER_GDS=$work/changed.gds TOP=mlsd_slice BEFORE_NAME=1.0 \
  klayout -zz -r scripts/check_top_unchanged.py > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q 'instances of release 1.0 moved or removed' $work/check.log; then
  echo "top_changed: PASS, the check found the moved instance"
else
  echo "top_changed: FAIL, the check did not find the moved instance"
  exit 1
fi
