#!/bin/sh
# Lockstep lane outputs a cycle ahead of the error

cd "$(dirname "$0")/../../.."
work=build/checks/cases/formal_lockstep_lane_early
rm -rf $work
mkdir -p $work/src/build/eco_metal

# Build release 1.3's patched copy, which the proof reads
make --no-print-directory metal-sources || { echo "formal_lockstep_lane_early: FAIL, the patched copy could not be built"; exit 1; }

# Copy the proofs with the patched sources and skip the lane register in the copy of the merge
cp -r formal sim $work/src/
cp -r build/eco_metal/rtl $work/src/build/eco_metal/
merge=build/eco_metal/rtl/mlsd_llr_merge.sv
sed 's/assign lockstep_lanes_o = lane_error_q;/assign lockstep_lanes_o = mismatch_q;/' $merge > $work/src/$merge
if cmp -s $merge $work/src/$merge; then
  echo "formal_lockstep_lane_early: FAIL, the assignment of lockstep_lanes_o was not found"
  exit 1
fi
echo "formal_lockstep_lane_early: $(diff $merge $work/src/$merge | grep '^>' | sed 's/^> *//') in $work/src/$merge"

# Expect the proof on the top to fail on the merge's relation
status=0
make --no-print-directory formal FORMAL_DIR=$work/src/formal FORMAL_PROOFS=slice_lockstep FORMAL_WORK=$work/run \
  > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q '^formal slice_lockstep: FAIL, status FAIL ' $work/check.log &&
   grep -q 'failed assertion .*merge_error_with_lane' $work/check.log; then
  echo "formal_lockstep_lane_early: PASS, the proof on the top failed on the merge's error and lane outputs"
else
  echo "formal_lockstep_lane_early: FAIL, the proof on the top did not fail on the merge's error and lane outputs"
  exit 1
fi
