#!/bin/sh
# usage: tb/bench_run.sh LOG COMMAND...
# a run passes when the command exits 0, prints no BENCH FAIL and its last line is BENCH PASS;
# lines starting with "- " are the simulator's own closing report
log=$1
shift
mkdir -p "$(dirname "$log")"
start=$(date +%s%N)
"$@" > "$log" 2>&1
status=$?
milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
last=$(grep -v '^- ' "$log" | tail -n 1)
name=$(basename "$log" .log)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
  printf 'PASS %-58s %4d.%01d s\n' "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
  exit 0
fi
printf 'FAIL %-58s exit %d, see %s\n' "$name" "$status" "$log"
grep -m 5 -e 'BENCH FAIL' -e 'Error' -e 'rror:' -e 'ssertion' "$log" | sed 's/^/     /'
exit 1
