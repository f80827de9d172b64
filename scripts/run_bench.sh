#!/usr/bin/env bash
# Build and run the slice testbench

set -u
cd "$(dirname "$0")/.."

design=${BENCH_DESIGN:-designs/slice.json}
build=${BENCH_BUILD:-build/bench}
filter="${1:-}"
mkdir -p "$build"

# Take the core period from the design description, as sign-off does
period_ns=$(python3 -c 'import json, sys
clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk_core"]
print(clocks[0]["period_ns"])' "$design") || { echo "no core period in $design"; echo "0 passed, 1 failed"; exit 1; }
echo "core period $period_ns ns from $design"

# Take the RTL list from the design description once it lists more than the package
rtl_files="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
if [ -f "$design" ] && python3 -c 'import json, sys; sys.exit(0 if len(json.load(open(sys.argv[1]))["files"]) > 1 else 1)' "$design"; then
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
fi
rtl_files="$rtl_files sim/fakeram7_128x64.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv sim/AO22x1_ASAP7_75t_R.sv"
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
# Add files that only some runs compile, such as a bound-in fault injector
bench_files="$bench_files ${BENCH_EXTRA_FILES:-}"
# Take the runs from the design description, or one run a line from BENCH_RUNS_FILE
runs_from="$design"
if [ -n "${BENCH_RUNS_FILE:-}" ]; then
  runs_from="$BENCH_RUNS_FILE"
  if [ ! -f "$BENCH_RUNS_FILE" ]; then
    echo "no run list $BENCH_RUNS_FILE"
    echo "0 passed, 1 failed"
    exit 1
  fi
  mapfile -t runs < <(grep -v -e '^\s*#' -e '^\s*$' "$BENCH_RUNS_FILE")
else
  mapfile -t runs < <(python3 -c 'import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)' "$design")
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs found in $runs_from"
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
jobs=${BENCH_JOBS:-1}
selected=()
for run in "${runs[@]}"; do
  if [ -z "$filter" ] || [[ "$run" == *"$filter"* ]]; then
    selected+=("$run")
  fi
done
run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g'
}

# Run one entry and keep its time beside its log
run_one() {
  local name log start
  name=$(run_name "$1")
  log="$build/$name.log"
  rm -f "$log" "$build/$name.seconds"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/mlsd_slice_tb" $1 $start_state +period_ns=$period_ns > "$log" 2>&1
  echo "$(date +%s.%N) - $start" | bc > "$build/$name.seconds"
}

# Start the runs side by side when BENCH_JOBS is above 1, at most that many at once
total_start=$(date +%s.%N)
if [ "$jobs" -gt 1 ]; then
  echo "running ${#selected[@]} runs, $jobs at a time"
  for run in "${selected[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    echo "started $(run_name "$run")"
    run_one "$run" &
  done
  wait
fi
passed=0
failed=0
for run in "${selected[@]}"; do
  name=$(run_name "$run")
  log="$build/$name.log"
  if [ "$jobs" -le 1 ]; then
    run_one "$run"
  fi
  seconds=$(cat "$build/$name.seconds" 2>/dev/null || echo 0)
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-32s %6.2f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf 'FAIL %-32s %6.2f s\n' "$name" "$seconds"
    grep -m 8 -e '^ERROR' -e '%Error' "$log" 2>/dev/null | sed 's/^/     /'
  fi
done
printf 'total run time %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
if [ ${#selected[@]} -eq 0 ]; then
  echo "no run matched '$filter'"
  failed=1
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
