#!/bin/bash
# Runs CI's steps in lanes side by side: each argument after the log folder
# is one lane, a list of make targets run one after the other. Each lane's
# output goes to LOGS/laneN.log and is printed when all lanes have ended; a
# line per step (PASS or FAIL with its seconds) is printed as it ends. The
# last line counts the steps, and any failed step, or a lane that ends
# without a line for each of its steps, fails the run.
set -u
logs=$1
shift
[ $# -ge 1 ] || { echo "usage: ci_lanes.sh LOGS LANE..."; exit 2; }
mkdir -p "$logs"
rm -f "$logs"/lane*.log "$logs"/lane*.steps
start_all=$(date +%s)

lane=0
for steps in "$@"; do
  lane=$((lane + 1))
  (
    for step in $steps; do
      start=$(date +%s)
      if make --no-print-directory "$step" >> "$logs/lane$lane.log" 2>&1; then verdict=PASS; else verdict=FAIL; fi
      line="CI step $step: $verdict in $(( $(date +%s) - start )) s (lane $lane)"
      echo "$line" >> "$logs/lane$lane.steps"
      echo "$line"
    done
  ) &
done
wait

pass=0; fail=0; lane=0
for steps in "$@"; do
  lane=$((lane + 1))
  echo "==== lane $lane: $steps"
  cat "$logs/lane$lane.log" 2>/dev/null
  for step in $steps; do
    if grep -q "^CI step $step: PASS " "$logs/lane$lane.steps" 2>/dev/null; then pass=$((pass + 1))
    else fail=$((fail + 1)); grep -q "^CI step $step: " "$logs/lane$lane.steps" 2>/dev/null || echo "CI step $step: no verdict (lane $lane)"; fi
  done
done
echo "==== steps"
cat "$logs"/lane*.steps 2>/dev/null
echo "$pass passed, $fail failed, in $(( $(date +%s) - start_all )) s"
test $fail -eq 0
