#!/bin/sh
# Standard cell of the top moved in release 1.2's slice GDS

cd "$(dirname "$0")/../../.."
case=tests/cases/gds_cell_moved
work=build/checks/cases/gds_cell_moved
release=${BUILD:-build}/slice_spare/final.gds
rm -rf $work
mkdir -p $work

if [ ! -f $release ]; then
  echo "gds_cell_moved: FAIL, no $release"
  exit 1
fi

# Move one standard cell of the top in a copy of release 1.2's slice GDS
if ! SOURCE_GDS=$release CHANGED_GDS=$work/changed.gds TOP=mlsd_slice klayout -zz -r $case/move_cell.py; then
  echo "gds_cell_moved: FAIL, the changed copy was not written"
  exit 1
fi

# Expect the layer comparison to fail on a base layer of the top
status=0
BEFORE_GDS=$release AFTER_GDS=$work/changed.gds TOP=mlsd_slice PARTITIONS="mlsd_lane mlsd_adapt" \
  BEFORE_NAME=1.2 AFTER_NAME=moved REPORT=$work/changed_layers.tsv \
  klayout -zz -r scripts/compare_gds.py > $work/check.log 2>&1 || status=$?
cat $work/check.log
base_changed=$(awk -F '\t' '$1 == "mlsd_slice" && $6 == "yes" && $7 == "yes" { printf " %s", $2 }' $work/changed_layers.tsv 2> /dev/null)
if [ "$status" -eq 1 ] && grep -q '^CHECK GDS LAYERS FAIL: .*mlsd_slice [A-Z]' $work/check.log && [ -n "$base_changed" ]; then
  echo "gds_cell_moved: PASS, the comparison failed on base layers of the top:$base_changed"
else
  echo "gds_cell_moved: FAIL, the comparison did not fail on a base layer of the top"
  exit 1
fi
