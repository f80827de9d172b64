#!/bin/sh
# Flat timing with a lane register left unclocked

cd "$(dirname "$0")/../../.."
build=${BUILD:-build}
lane=${LANE_DIR:-lane_spare}
work=$build/checks/cases/flat_unclocked_register
rm -rf $work
mkdir -p $work/lane

for file in $build/$lane/final.v $build/$lane/final.spef; do
  if [ ! -f $file ]; then
    echo "flat_unclocked_register: FAIL, no $file"
    exit 1
  fi
done

# Copy the lane's netlist with the clock pin of its first functional register tied low, beside its parasitics
if ! register=$(python3 tests/cases/flat_unclocked_register/cut_clock.py $build/$lane/final.v $work/lane/final.v); then
  echo "flat_unclocked_register: FAIL, the changed netlist was not written"
  exit 1
fi
ln -s "$(readlink -f $build/$lane/final.spef)" $work/lane/final.spef
echo "flat_unclocked_register: clock pin of $register tied low in $work/lane/final.v"

# Expect the check to fail on the register in every lane instance, and on no spare flip-flop
status=0
BUILD=$build LANE_DIR=checks/cases/flat_unclocked_register/lane FLAT_WORK=$work/flat FLAT_SESSIONS=func_SS FLAT_JOBS=1 \
  FLAT_THREADS=${FLAT_THREADS:-4} scripts/flat_timing > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q "^flat: func_SS has 4 unclocked register pins, such as u_lane0/" $work/check.log \
  && grep -q '^CHECK FLAT TIMING: FAIL' $work/check.log; then
  echo "flat_unclocked_register: PASS, the check failed on the unclocked register"
else
  echo "flat_unclocked_register: FAIL, the check did not fail on the unclocked register"
  exit 1
fi
