#!/bin/sh
# Lane netlist a tenth smaller than placed

set -e
placed=${1:-build/lane/place.def}
start=${2:-build/lane/scan.def}
bad=build/constraints/cases/utilization_off_target.def
log=build/constraints/cases/utilization_off_target.log
mkdir -p build/constraints/cases

# Drop every tenth cell of the scan stage's netlist
awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside && /^ *- /{count++; if (count % 10 == 0) next} {print}' "$start" > "$bad"
count_components() {
  awk '/^COMPONENTS /{inside=1} /^END COMPONENTS/{inside=0} inside && /^ *- /{count++} END{print count + 0}' "$1"
}
echo "utilization_off_target: $(count_components "$start") components in $start, $(count_components "$bad") in $bad"

# Run the check and expect the starting utilization to fail
status=0
LEVEL=lane DEF="$placed" START_DEF="$bad" openroad -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=$?
grep -E '^(pass|FAIL)|^CHECK' "$log"
if [ "$status" -ne 0 ] && grep -q '^FAIL  utilization' "$log"; then
  echo "utilization_off_target: PASS, the check failed on the starting utilization"
else
  echo "utilization_off_target: FAIL, the check did not catch the starting utilization"
  exit 1
fi
