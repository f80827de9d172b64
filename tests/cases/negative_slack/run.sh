#!/bin/sh
# Flow slack gate on a report with negative setup slack

cd "$(dirname "$0")/../../.."

# Expect the gate to fail on an unlisted level name
status=0
REPORT=tests/cases/negative_slack/negative.timing scripts/check_slack.sh unlisted_level clock || status=$?
if [ "$status" -ne 0 ]; then
  echo "negative_slack: PASS, the gate failed on negative slack"
else
  echo "negative_slack: FAIL, the gate passed negative slack"
  exit 1
fi
