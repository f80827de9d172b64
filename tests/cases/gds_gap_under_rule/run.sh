#!/bin/sh
# Cut and line-end gaps under the rule in a copy of release 1.0's adapt GDS

cd "$(dirname "$0")/../../.."
case=tests/cases/gds_gap_under_rule
work=build/checks/cases/gds_gap_under_rule
source=${BUILD:-build}/adapt/final.gds
name=gds_gap_under_rule
rm -rf $work
mkdir -p $work

if [ ! -f $source ]; then
  echo "gds_gap_under_rule: FAIL, no $source"
  exit 1
fi

# Draw the gaps into a copy
if ! SOURCE_GDS=$source CHANGED_GDS=$work/changed.gds TOP=mlsd_adapt klayout -zz -r $case/add_gaps.py; then
  echo "gds_gap_under_rule: FAIL, the changed copy was not written"
  exit 1
fi

# Expect the check to fail on both gaps, and on nothing else, with an empty pending list
: > $work/pending_empty
status=0
NAME=$name GDS=$work/changed.gds REPORT=$work/unlisted.txt PENDING=$work/pending_empty \
  klayout -zz -r scripts/check_gaps.py > $work/unlisted.log 2>&1 || status=$?
cat $work/unlisted.log
if [ "$status" -eq 1 ] \
  && grep -q "^V4 gap 24.0 nm at (-4.9640, -4.9880) um" $work/unlisted.txt \
  && grep -q "^M2.S.4-5 gap 25.0 nm at (-4.7875, -6.0000) um" $work/unlisted.txt \
  && [ "$(wc -l < $work/unlisted.txt)" -eq 2 ] \
  && grep -q "^check_gaps $name: M3.S.2: [0-9]* gaps of the stock block's class, not judged" $work/unlisted.log \
  && grep -q "^CHECK GAPS $name: FAIL, 2 gaps under the rule" $work/unlisted.log; then
  echo "gds_gap_under_rule: the check failed on the V4 gap and the M2 line-end gap alone"
else
  echo "gds_gap_under_rule: FAIL, the check did not fail on exactly the two drawn gaps"
  exit 1
fi

# Expect it to fail when the GDS is missing
status=0
NAME=$name GDS=$work/missing.gds REPORT=$work/missing.txt PENDING=$work/pending_empty \
  klayout -zz -r scripts/check_gaps.py > $work/missing.log 2>&1 || status=$?
cat $work/missing.log
if [ "$status" -eq 1 ] && grep -q "^CHECK GAPS $name: FAIL, not measured" $work/missing.log; then
  echo "gds_gap_under_rule: the check failed without a GDS"
else
  echo "gds_gap_under_rule: FAIL, the check passed without a GDS"
  exit 1
fi

# Expect it to pass once the pending list holds the row
printf 'gds_gaps_%s  two gaps drawn into the case\n' $name > $work/pending_listed
status=0
NAME=$name GDS=$work/changed.gds REPORT=$work/listed.txt PENDING=$work/pending_listed \
  klayout -zz -r scripts/check_gaps.py > $work/listed.log 2>&1 || status=$?
cat $work/listed.log
if [ "$status" -eq 0 ] && grep -q "^CHECK GAPS $name: PASS, 2 gaps under the rule" $work/listed.log; then
  echo "gds_gap_under_rule: PASS, the check failed on both gaps and passed them once pending listed them"
else
  echo "gds_gap_under_rule: FAIL, the check did not pass the gaps that the pending list holds"
  exit 1
fi
