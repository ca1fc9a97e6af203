#!/bin/sh
# Usage: run_bench.sh LOG_DIR PERIOD_NS RUN_LIST COMMAND...
# Runs COMMAND once for each line of RUN_LIST, with that line's plusargs and the core clock period. A run
# passes when it prints BENCH PASS, prints no BENCH FAIL and exits with status 0.
log_dir=$1
period=$2
runs=$3
shift 3
mkdir -p "$log_dir"
failed=0
total_start=$(date +%s.%N)

while IFS= read -r run; do
  [ -z "$run" ] && continue
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,_.+-]/_/g')
  log="$log_dir/$name.log"
  start=$(date +%s.%N)
  "$@" $run +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "PASS  $name  ${seconds} s"
  else
    echo "FAIL  $name  ${seconds} s  $(grep -m 1 '^BENCH FAIL' "$log")"
    failed=1
  fi
done < "$runs"

awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { printf "all runs: %.1f s\n", b - a }'
exit $failed
