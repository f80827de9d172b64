#!/usr/bin/env bash
# Build and run the slice testbench

set -u
cd "$(dirname "$0")/.."

design=${BENCH_DESIGN:-designs/slice.json}
build=${BENCH_BUILD:-build/bench}
filter="${1:-}"
period_ns=0.952
mkdir -p "$build"

# Take the RTL list from the design description once it lists more than the package
rtl_files="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
if [ -f "$design" ] && python3 -c 'import json, sys; sys.exit(0 if len(json.load(open(sys.argv[1]))["files"]) > 1 else 1)' "$design"; then
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
rtl_files="$rtl_files sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
# Take the runs from the design description
mapfile -t runs < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)' "$design")
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs found in $design"
  echo "0 passed, 1 failed"
  exit 1
fi

# Let BENCH_RTL replace the RTL list, for a port-list stub
if [ -n "${BENCH_RTL:-}" ]; then
  rtl_files="$BENCH_RTL"
fi

# Build the bench once
echo "building the bench in $build"
build_start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 \
    --top-module mlsd_slice_tb -Mdir "$build/obj" -o mlsd_slice_tb \
    $rtl_files $bench_files > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - build_start )) s"

# Run every entry whose text holds the first argument; BENCH_RANDOM_START=1 starts from a random state
start_state=""
if [ "${BENCH_RANDOM_START:-0}" = "1" ]; then
  start_state="+verilator+rand+reset+2"
fi
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  if [ -n "$filter" ] && [[ "$run" != *"$filter"* ]]; then
    continue
  fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mlsd_slice_tb" $run $start_state +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-32s %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-32s %6.2f s\n' "$name" "$seconds"
    grep -m 8 -e '^ERROR' -e '%Error' "$log" | sed 's/^/     /'
  fi
done
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
if [ $((passed + failed)) -eq 0 ]; then
  echo "no run matched '$filter'"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
