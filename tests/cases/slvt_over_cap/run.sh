#!/bin/sh
# Lane layout over the SLVT cap

cd "$(dirname "$0")/../../.."
work=build/checks/cases/slvt_over_cap
good=${1:-build/lane/place.def}
mkdir -p $work

# Turn every RVT logic cell of the placed lane into its SLVT twin, leaving the taps
sed -E '/^COMPONENTS/,/^END COMPONENTS/ { /TAPCELL/! s/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL / }' "$good" > $work/place.def
echo "slvt_over_cap: $(grep -c '_ASAP7_75t_SL ' $work/place.def) SLVT cells in $work/place.def"

# Expect the check to fail on the share
status=0
scripts/check_slvt lane $work/place.def > $work/check.log 2>&1 || status=$?
cat $work/check.log
if [ "$status" -ne 0 ] && grep -q ': FAIL$' $work/check.log && grep -q '^CHECK SLVT lane: FAIL' $work/check.log; then
  echo "slvt_over_cap: PASS, the check failed on the share"
else
  echo "slvt_over_cap: FAIL, the check passed a layout over the cap"
  exit 1
fi
