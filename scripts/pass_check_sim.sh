#!/bin/sh
rtl_dir=${1:-rtl}
out=${2:-build/pass_check}
tests=${PASS_CHECK_TESTS:-bucket window regs backpressure reverse latency held_quiet}
limit_s=${PASS_CHECK_TIMEOUT_S:-900}

fail() {
  echo "pass_check_sim: FAIL ($1)"
  exit 1
}

# TOOLS AND FILES
for tool in verilator make python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f designs/fpc_top.json ] || fail "no designs/fpc_top.json"
for file in tb/fpc_tb_pkg.sv tb/fpc_tb.sv tb/fpc_pass_check.sv; do
  [ -f $file ] || fail "no $file"
done
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/fpc_top.json'))['files']))") ||
  fail "cannot read the file list of designs/fpc_top.json"
design=""
for file in $files; do
  file=$rtl_dir/${file#rtl/}
  [ -f $file ] || fail "no $file"
  design="$design $file"
done
models=$(ls tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || fail "no macro models in tb/models"
rm -rf $out
mkdir -p $out

# BUILD
# The bench's own build, with the check bound into fpc_top beside it.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj --cc --main --exe --prefix Vbench --top-module fpc_tb \
  -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -I$rtl_dir $models $design tb/fpc_tb_pkg.sv tb/fpc_tb.sv \
  tb/fpc_pass_check.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "verilator stopped"; }
# Without optimization the build takes under a minute, against eight at -O1, and the longest run about two.
make -s -C $out/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 > $out/compile.log 2>&1 ||
  { tail -20 $out/compile.log; fail "the C++ build stopped"; }

# RUN
# The bench runs in which passes end, three at a time, each with its own log.
for test in $tests; do echo $test; done |
  xargs -P 3 -I TEST sh -c "timeout $limit_s $out/obj/bench +test=TEST +period_ns=0.833 > $out/run.TEST.log 2>&1; echo \$? > $out/run.TEST.status"

# RESULT
# Every run needs BENCH PASS and the check's closing line. The runs that hold the time-base sequences must
# have checked pass ends, so that a check that never fires cannot pass.
failed=0
for test in $tests; do
  log=$out/run.$test.log
  status=$(cat $out/run.$test.status 2> /dev/null)
  summary=$(grep '^pass check: [0-9]* pass ends' $log)
  errors=$(grep -c 'pass check' $log)
  ends=$(echo "$summary" | sed -n 's/^pass check: \([0-9]*\) pass ends.*/\1/p')
  echo "$test: ${summary:-no summary}"
  if [ "$status" = 124 ]; then
    echo "$test: time-out after $limit_s s"; failed=1
  elif [ "$status" != 0 ] || ! grep -q '^BENCH PASS$' $log; then
    grep -m 3 -e 'ERROR' -e 'BENCH FAIL' $log; failed=1
  elif [ -z "$summary" ] || [ "$errors" -ne 1 ]; then
    grep -m 3 'pass check' $log; echo "$test: the check's lines are not one summary"; failed=1
  elif { [ $test = latency ] || [ $test = held_quiet ]; } && [ "$ends" -eq 0 ]; then
    echo "$test: no pass end was checked"; failed=1
  fi
done
[ $failed -eq 0 ] || fail "see $out"
echo "pass_check_sim: PASS"
