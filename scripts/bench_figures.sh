#!/bin/sh
runs=${*:-build/signoff/fpc_top}
failures=0

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

# TARGETS
# Figure, the bench run that prints it, and its bound. The close-reverse figure is recorded without a bound. The
# latency run checks every unparsed header at its own 12 cycles and prints no figure for them.
targets="
headers_per_cycle         test=workload min 0.99
headers_per_cycle_code0   test=workload min 0.99
reverse_headers_per_cycle test=reverse  none -
idle_latency_cycles       test=latency  max 26
"

for run in $runs; do
  # Sign-off leaves each bench run's output in OUT/bench/run.PLUSARGS.log.
  [ -d $run/bench ] || { fail "no bench logs in $run/bench"; continue; }
  result=$(echo "$targets" | while read -r name test bound limit; do
    [ -n "$name" ] || continue
    log=$run/bench/run.$test.log
    if [ ! -f $log ]; then
      echo "FAIL: $run: no log of the $test run for $name"
      continue
    fi
    if ! grep -q '^BENCH PASS$' $log || grep -q 'BENCH FAIL' $log; then
      echo "FAIL: $run: the $test run did not pass, so $name does not count"
      continue
    fi
    lines=$(grep -c "^FIGURE $name " $log)
    if [ "$lines" -ne 1 ]; then
      echo "FAIL: $run: $lines lines of FIGURE $name in $log, where one is expected"
      continue
    fi
    value=$(grep "^FIGURE $name " $log | awk 'NF == 3 && $3 ~ /^[0-9]+(\.[0-9]+)?$/ { print $3 }')
    if [ -z "$value" ]; then
      echo "FAIL: $run: unparsed line '$(grep "^FIGURE $name " $log)' in $log"
      continue
    fi
    case $bound in
      min) ok=$(awk -v v=$value -v l=$limit 'BEGIN { print (v >= l) }'); text="at least $limit" ;;
      max) ok=$(awk -v v=$value -v l=$limit 'BEGIN { print (v <= l) }'); text="at most $limit" ;;
      *) ok=1; text="recorded" ;;
    esac
    if [ "$ok" = 1 ]; then
      echo "PASS: $run: $name $value ($text, $test)"
    else
      echo "FAIL: $run: $name $value ($text, $test)"
    fi
  done)
  echo "$result"
  failures=$((failures + $(echo "$result" | grep -c '^FAIL')))
done

if [ $failures -gt 0 ]; then
  echo "bench_figures: FAIL ($failures failures)"
  exit 1
fi
echo "bench_figures: PASS ($runs)"
exit 0
