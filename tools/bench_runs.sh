#!/bin/bash
# Runs of the testbench in Poppy, side by side, each judged from its own log.
#
# usage: tools/bench_runs.sh OUT TIMESCALE JOBS SOURCES RUNS
#   OUT       folder for the logs (emptied first)
#   TIMESCALE the bench's time unit and precision, as 1ns/1fs
#   JOBS      runs at once, one thread each
#   SOURCES   a file naming the source files, one a line
#   RUNS      a file with one run a line: its plusargs, and where the run must fail, " | " and a
#             text that its first BENCH FAIL line holds
# A run expected to pass must exit 0 with a BENCH PASS line and no BENCH FAIL or ERROR line.
# A run expected to fail must have no BENCH PASS line, and its first BENCH FAIL line must hold the
# text (the bench reports its failures with exit status 0, so the status is only shown).
# A missing source, an empty run list, a missing log or a run not as expected fails.
set -u
if [ $# -ne 5 ]; then
  echo "FAIL: usage: $0 OUT TIMESCALE JOBS SOURCES RUNS"
  exit 1
fi
out=$1 timescale=$2 jobs=$3 sources=$4 runs=$5
for file in "$sources" "$runs"; do
  [ -s "$file" ] || { echo "FAIL: $file is missing or empty"; exit 1; }
done
while read -r file; do
  [ -f "$file" ] || { echo "FAIL: source $file is missing"; exit 1; }
done < "$sources"
rm -rf "$out"
mkdir -p "$out"

# one log a run, named from its plusargs; the exit status goes into NAME.status
run_one() {
  local line=$1 run name
  run=${line%% | *}
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=-]/_/g')
  # shellcheck disable=SC2086
  poppy sim --timescale "$TIMESCALE" $(cat "$SOURCES") --top imr_tb $run < /dev/null > "$OUT/$name.log" 2>&1
  echo $? > "$OUT/$name.status"
  echo "$line" > "$OUT/$name.run"
}
export -f run_one
export OUT=$out TIMESCALE=$timescale SOURCES=$sources
grep . "$runs" | tr '\n' '\0' | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}

count=0 bad=0
for status_file in "$out"/*.status; do
  [ -f "$status_file" ] || break
  base=${status_file%.status}
  log=$base.log status=$(cat "$status_file") line=$(cat "$base.run")
  run=${line%% | *} expect=
  [ "$run" != "$line" ] && expect=${line#* | }
  count=$((count + 1))
  first_fail=$(grep -m 1 'BENCH FAIL' "$log")
  if [ -z "$expect" ]; then
    if [ "$status" -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^ERROR\|BENCH FAIL' "$log"; then
      echo "passed as expected: $run"
    else
      bad=$((bad + 1)); echo "UNEXPECTED, not passed (exit $status): $run: ${first_fail:-no BENCH FAIL line} ($log)"
    fi
  elif ! grep -q '^BENCH PASS$' "$log" && [[ "$first_fail" == *"BENCH FAIL $expect"* ]]; then
    echo "failed as expected (exit $status): $run: $first_fail"
  else
    bad=$((bad + 1)); echo "UNEXPECTED, not failed with \"$expect\" (exit $status): $run: ${first_fail:-no BENCH FAIL line} ($log)"
  fi
done
expected=$(grep -c . "$runs")
if [ "$count" -ne "$expected" ]; then
  echo "FAIL: $count logs for $expected runs in $out"
  exit 1
fi
if [ "$bad" -ne 0 ]; then
  echo "FAIL: $bad of $count runs not as expected in $out"
  exit 1
fi
echo "PASS: $count of $count runs as expected in $out"
