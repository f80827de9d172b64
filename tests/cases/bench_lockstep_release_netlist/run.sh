#!/bin/sh
# Lockstep test on release 1.2's routed top

cd "$(dirname "$0")/../../.."
work=build/checks/cases/bench_lockstep_release_netlist
netlist=build/slice_spare/final.v
rm -rf $work
mkdir -p $work

if [ ! -f build/eco_metal/applied ]; then
  echo "bench_lockstep_release_netlist: FAIL, no patched copy in build/eco_metal: run make metal-sources"
  exit 1
fi
if [ ! -f $netlist ]; then
  echo "bench_lockstep_release_netlist: FAIL, no routed netlist $netlist: run make spares"
  exit 1
fi

# Run the netlist target of make bench-lockstep on the top without the ECO
echo "bench_lockstep_release_netlist: the lockstep test on $netlist, with release 1.3's lanes and adapt"
status=0
LOCKSTEP_NETLIST=$netlist LOCKSTEP_WORK=$work/bench PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  scripts/bench_lockstep netlist > $work/check.log 2>&1 || status=$?
cat $work/check.log
log=$(ls $work/bench/test=lockstep*.log 2>/dev/null | head -n 1)
if [ -z "$log" ]; then
  echo "bench_lockstep_release_netlist: FAIL, no log of the lockstep run"
  exit 1
fi

# Expect failures on STATUS reads with LOCKSTEP_ERR set and LOCKSTEP_LANE at 000, after faults that were forced
missing=$(grep -c 'LOCKSTEP_LANE 000, LOCKSTEP_ERR 1): LOCKSTEP_ERR must be 1 exactly' "$log")
other=$(grep -e '^ERROR' -e '%Error' "$log" | grep -c -v 'LOCKSTEP_LANE')
forced=$(grep -c 'forced to 1 in lanes' "$log")
echo "bench_lockstep_release_netlist: $forced faults forced, $missing errors of LOCKSTEP_ERR without LOCKSTEP_LANE, $other errors of other kinds"
if [ "$status" -ne 0 ] && [ "$forced" -gt 0 ] && [ "$missing" -gt 0 ] && [ "$other" -eq 0 ] \
  && grep -q '^BENCH LOCKSTEP netlist: FAIL' $work/check.log; then
  echo "bench_lockstep_release_netlist: PASS, the netlist run failed on LOCKSTEP_ERR set with LOCKSTEP_LANE at 000"
else
  echo "bench_lockstep_release_netlist: FAIL, the netlist run did not fail on the missing LOCKSTEP_LANE alone"
  exit 1
fi
