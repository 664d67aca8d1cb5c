#!/bin/sh
# usage: tests/unit/bench_run.sh LOG SECONDS COMMAND...
# a bench passes when the command exits 0 within SECONDS, prints a line BENCH PASS and no BENCH FAIL
log=$1
limit=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
timeout "$limit" "$@" > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
name=$(basename "$log" .log)
if [ "$status" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
  printf 'PASS %-20s %4d.%01d s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
  exit 0
fi
if [ "$status" -eq 124 ]; then
  reason="stopped after $limit s"
elif [ "$status" -ne 0 ]; then
  reason="exit $status"
else
  reason="no BENCH PASS"
fi
printf 'FAIL %-20s %s, see %s\n' "$name" "$reason" "$log"
grep -m 5 -e 'BENCH FAIL' -e 'rror' -e 'ssertion' -e 'mismatch' -e '^FAIL' "$log" | sed 's/^/     /'
exit 1
