#!/usr/bin/env bash
# Flow slack gate
#
# Reads the timing report of a level's last stage and fails on negative setup or hold slack, unless
# signoff/pending lists the row flow_slack_<level>.

set -u
cd "$(dirname "$0")/.."

level="$1"
stage="$2"
report="${REPORT:-build/$level/reports/$stage.timing}"
echo "check_slack: $level after $stage from $report"

# Read the figures
if [ ! -f "$report" ]; then
  echo "CHECK SLACK FAIL: $report is missing"
  exit 1
fi
setup=$(awk '$1 == "worst_setup_slack_ps" {print $2}' "$report")
hold=$(awk '$1 == "worst_hold_slack_ps" {print $2}' "$report")
if [ -z "$setup" ]; then
  echo "CHECK SLACK FAIL: no worst_setup_slack_ps line in $report"
  exit 1
fi
if [ -z "$hold" ] && [ "$stage" != "place" ]; then
  echo "CHECK SLACK FAIL: no worst_hold_slack_ps line in $report"
  exit 1
fi
echo "check_slack: worst setup ${setup} ps, worst hold ${hold:-not timed before the tree} ps"

# Compare with zero, and with the pending list
negative=$(awk -v s="$setup" -v h="${hold:-0}" 'BEGIN {print (s < 0 || h < 0) ? 1 : 0}')
if [ "$negative" = "0" ]; then
  echo "CHECK SLACK PASS: $level $stage"
  exit 0
fi
if grep -q "^flow_slack_$level\b" signoff/pending 2>/dev/null; then
  echo "check_slack: negative slack is listed: $(grep "^flow_slack_$level\b" signoff/pending)"
  echo "CHECK SLACK PASS: $level $stage (listed as pending)"
  exit 0
fi
echo "CHECK SLACK FAIL: $level $stage has negative slack that signoff/pending does not list"
exit 1
