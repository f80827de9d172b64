#!/bin/sh
# Lane SRAMs facing outward

set -e
good=${1:-build/lane/place.def}
bad=build/constraints/cases/lane_sram_pins_outward.def
log=build/constraints/cases/lane_sram_pins_outward.log
mkdir -p build/constraints/cases

# Turn the mirrored west column to R0
sed -E 's/^( *- [^ ]+ fakeram7_128x64 \+ (FIXED|PLACED) \( [0-9]+ [0-9]+ \)) FN ;/\1 N ;/' "$good" > "$bad"
mirrored=$(grep -c 'fakeram7_128x64 + [A-Z]* ( [0-9]* [0-9]* ) FN ;' "$good" || true)
echo "lane_sram_pins_outward: $mirrored mirrored SRAMs turned to R0 in $bad"

# Run the check and expect the orientation to fail
status=0
LEVEL=lane DEF="$bad" START_DEF=build/lane/scan.def openroad -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1 || status=$?
grep -E '^(pass|FAIL)|^CHECK' "$log"
if [ "$status" -ne 0 ] && grep -q '^FAIL  macro_orientation' "$log"; then
  echo "lane_sram_pins_outward: PASS, the check failed on the orientation"
else
  echo "lane_sram_pins_outward: FAIL, the check did not catch the orientation"
  exit 1
fi
