#!/bin/sh
# The figure check must pass a run that meets every target and fail runs with slow workloads, a missing latency
# figure, an unparsed figure and a failed run.
scratch=build/checks/bench_figures_bad
rm -rf $scratch
mkdir -p $scratch/good/bench $scratch/bad/bench $scratch/bare/bench
failures=0

# GOOD RUN
printf 'workload: 4000 new\nFIGURE headers_per_cycle 0.9950\nFIGURE headers_per_cycle_code0 0.9950\nBENCH PASS\n' > \
  "$scratch/good/bench/run.test=workload.log"
printf 'FIGURE reverse_headers_per_cycle 0.9700\nBENCH PASS\n' > "$scratch/good/bench/run.test=reverse.log"
printf 'FIGURE idle_latency_cycles 26\nBENCH PASS\n' > "$scratch/good/bench/run.test=latency.log"
if ! sh scripts/bench_figures.sh $scratch/good > $scratch/good.log 2>&1; then
  echo "bench_figures_bad: FAIL (bench_figures rejected a run that meets every target)"
  cat $scratch/good.log
  failures=$((failures + 1))
fi

# BAD RUN
printf 'FIGURE headers_per_cycle 0.9899\nFIGURE headers_per_cycle_code0 0.9600\nBENCH PASS\n' > "$scratch/bad/bench/run.test=workload.log"
printf 'FIGURE reverse_headers_per_cycle 0.9700\nBENCH FAIL: result mismatch\n' > "$scratch/bad/bench/run.test=reverse.log"
printf 'FIGURE idle_latency_cycles twenty\nBENCH PASS\n' > "$scratch/bad/bench/run.test=latency.log"
cp $scratch/good/bench/run.test=workload.log $scratch/good/bench/run.test=reverse.log $scratch/bare/bench/
printf 'BENCH PASS\n' > "$scratch/bare/bench/run.test=latency.log"
if sh scripts/bench_figures.sh $scratch/bad $scratch/bare > $scratch/bad.log 2>&1; then
  echo "bench_figures_bad: FAIL (bench_figures passed the bad run)"
  failures=$((failures + 1))
fi
for pattern in "^FAIL: .*: headers_per_cycle 0.9899 (at least 0.99" "^FAIL: .*: headers_per_cycle_code0 0.9600 (at least 0.99" "^FAIL: .*: the test=reverse run did not pass" \
    "^FAIL: .*: 0 lines of FIGURE idle_latency_cycles" "^FAIL: .*: unparsed line 'FIGURE idle_latency_cycles twenty'"; do
  grep -q "$pattern" $scratch/bad.log || {
    echo "bench_figures_bad: FAIL (no line matching '$pattern')"
    failures=$((failures + 1))
  }
done

# MISSING RUN
if sh scripts/bench_figures.sh $scratch/none > $scratch/none.log 2>&1 || ! grep -q "^FAIL: no bench logs" $scratch/none.log; then
  echo "bench_figures_bad: FAIL (bench_figures did not fail on a missing run)"
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "bench_figures_bad: FAIL ($failures)"
  exit 1
fi
echo "bench_figures_bad: PASS (bench_figures rejects $(grep -c '^FAIL' $scratch/bad.log) figures of the bad run and a missing run)"
