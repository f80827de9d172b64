#!/bin/sh
# Lockstep clear that wins over a set

cd "$(dirname "$0")/../../.."
work=build/checks/cases/formal_lockstep_clear_wins
rm -rf $work
mkdir -p $work/src/build/eco_metal

# Build release 1.3's patched copy, which the proof reads
make --no-print-directory metal-sources || { echo "formal_lockstep_clear_wins: FAIL, the patched copy could not be built"; exit 1; }

# Copy the proofs with the patched sources and let the clear win in the copy
cp -r formal sim $work/src/
cp -r build/eco_metal/rtl $work/src/build/eco_metal/
reg=build/eco_metal/rtl/mlsd_reg.sv
clear='local_write \&\& address == ADDR_STATUS \&\& cross_wdata_i[0]'
sed -e "s/if (lockstep_error_i) begin/if (lockstep_error_i \&\& !($clear)) begin/" \
    -e "s/if (lockstep_lanes_i\[l\]) begin/if (lockstep_lanes_i[l] \&\& !($clear)) begin/" $reg > $work/src/$reg
if [ "$(diff $reg $work/src/$reg | grep -c '^>')" -ne 2 ]; then
  echo "formal_lockstep_clear_wins: FAIL, the sets of lockstep_q and lockstep_lane_q were not both found"
  exit 1
fi
diff $reg $work/src/$reg | grep '^>' | sed "s|^> *|formal_lockstep_clear_wins: |; s|\$| in $work/src/$reg|"

# Expect the proof of the lockstep bits to fail on set-wins alone
status=0
make --no-print-directory formal FORMAL_DIR=$work/src/formal FORMAL_PROOFS=reg_lockstep FORMAL_WORK=$work/run \
  > $work/check.log 2>&1 || status=$?
cat $work/check.log
other=$(grep 'failed assertion' $work/check.log | grep -c -v -e 'lockstep_err_set_wins' -e 'lockstep_lane_set_wins')
if [ "$status" -ne 0 ] && grep -q '^formal reg_lockstep: FAIL, status FAIL ' $work/check.log &&
   grep -q 'failed assertion .*lockstep_err_set_wins' $work/check.log &&
   grep -q 'failed assertion .*lockstep_lane_set_wins' $work/check.log && [ "$other" -eq 0 ]; then
  echo "formal_lockstep_clear_wins: PASS, the proof of the lockstep bits failed on set-wins for LOCKSTEP_ERR and LOCKSTEP_LANE"
else
  echo "formal_lockstep_clear_wins: FAIL, the proof of the lockstep bits did not fail on set-wins alone ($other other failed assertions)"
  exit 1
fi
