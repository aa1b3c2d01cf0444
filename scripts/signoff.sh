#!/bin/bash
cd "$(dirname "$0")/.."

LEVELS="fpc_bank fpc_front fpc_top"
CONFIGURATIONS="fpc_bank fpc_front fpc_top fpc_bank_frr fpc_top_frr"
out=build/checks
mkdir -p $out
passed=0
failed=0
summary=""

record() {
  local name=$1
  local status=$2
  local log=$3
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    summary="$summary
pass  $name"
  else
    failed=$((failed + 1))
    summary="$summary
FAIL  $name (exit $status, see $log)"
  fi
}

step() {
  local name=$1
  shift
  local log=$out/signoff_$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_').log
  echo "=== $name"
  "$@" > $log 2>&1
  local status=$?
  # A step that fails without a result line shows the end of its log.
  if ! grep -E '^(PASS|FAIL|NOTE|FLAT|CHECK TARGETS|scan_shift_sim|xprop|pass_check_sim|bench_figures|prove|fpc_[a-z]+ [0-9a-zA-Z_]+$|[0-9a-zA-Z_]+ [0-9]+ s$)' $log &&
      [ $status -ne 0 ]; then
    tail -5 $log
  fi
  record "$name" $status $log
}

# Builds run in the background in pairs, each with its own log, and are waited for by name.
declare -A build_pids
build() {
  local name=$1
  shift
  local log=$out/signoff_make_$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_').log
  echo "=== make $name started $(date -u +%H:%M)"
  "$@" > $log 2>&1 &
  build_pids[$name]=$!
}
wait_build() {
  local name=$1
  local log=$out/signoff_make_$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_').log
  wait ${build_pids[$name]}
  local status=$?
  echo "=== make $name ended $(date -u +%H:%M), exit $status"
  [ $status -ne 0 ] && tail -5 $log
  record "make $name" $status $log
  return $status
}

declare -A signoff_pids
signoff_start() {
  local level=$1
  local jobs=$2
  echo "=== signoff $level started $(date -u +%H:%M)"
  rm -f $out/signoff_$level.log
  signoff run signoff/$level.toml -j $jobs --release --out build/signoff/$level > $out/signoff_$level.log 2>&1 &
  signoff_pids[$level]=$!
}

# A sign-off run passes only with exit 0 and SIGNOFF PASS as its last verdict; a run that was never started, ended
# otherwise or wrote no verdict fails.
source scripts/signoff_verdict.sh
signoff_wait() {
  local level=$1
  local status=1
  if [ -n "${signoff_pids[$level]:-}" ]; then
    wait ${signoff_pids[$level]}
    status=$?
  fi
  local verdict
  verdict=$(signoff_verdict $out/signoff_$level.log $status)
  local verdict_status=$?
  echo "=== signoff $level ended $(date -u +%H:%M): $verdict"
  record "signoff $level: $verdict" $verdict_status $out/signoff_$level.log
}

# BUILD AND SIGN-OFF
# Sign-off runs with the release bars, under which an open item fails and every figure is compared with the record in
# runs/signoff.csv, which a release run cannot write: the record is written by a run of its own (signoff run --record).
# The bank (eight threads) and the front (six) build side by side. The top needs both partitions' views, and the
# fast-reroute revision needs the routed bank, so those two follow side by side. Each level's sign-off starts as soon
# as its layout is written; the top's check of levels needs the partitions' own runs, so the tops go last. The revised
# bank is signed off even when one of its own checks stopped its build, so that every miss of its layout is listed.
# The kit's Liberty is unpacked once, ahead of the builds that share it.
step "make liberty" make build/lib/.unpacked
build bank make bank-final bank-views
build front make front-final front-views
wait_build front && signoff_start fpc_front 2
wait_build bank && signoff_start fpc_bank 2
build top make top-final
build frr_bank make eco-frr-bank
wait_build top
signoff_wait fpc_front
signoff_wait fpc_bank
signoff_start fpc_top 6
wait_build frr_bank
signoff_start fpc_bank_frr 4
signoff_wait fpc_bank_frr
step "make eco-frr-top" make eco-frr-top
signoff_wait fpc_top
signoff_start fpc_top_frr 8
signoff_wait fpc_top_frr

# OWN CHECKS
mkdir -p $out/netlists $out/netlists_frr
for level in $LEVELS; do
  ln -sf ../../$level/6_final.v $out/netlists/$level.v
done
ln -sf ../../frr/fpc_bank/6_final.v $out/netlists_frr/fpc_bank.v
ln -sf ../../fpc_front/6_final.v $out/netlists_frr/fpc_front.v
ln -sf ../../frr/fpc_top/6_final.v $out/netlists_frr/fpc_top.v
step "scan shift simulation" env SCAN_NETLISTS=$out/netlists SCAN_OUT=$out/scan sh scripts/scan_shift_sim.sh
step "scan shift simulation, revision" env SCAN_REVISION=frr SCAN_NETLISTS=$out/netlists_frr SCAN_OUT=$out/scan_frr \
  sh scripts/scan_shift_sim.sh fpc_bank fpc_top
step "mutant proofs" sh scripts/prove_mutants.sh rtl $out/prove
step "mutant proofs, revision" sh scripts/prove_mutants.sh build/frr/src/rtl $out/prove_frr
step "bank reset proof" sh scripts/prove_bank_reset.sh rtl $out/prove_bank_reset
step "bank reset proof, revision" sh scripts/prove_bank_reset.sh build/frr/src/rtl $out/prove_bank_reset_frr
step "four-state simulation" sh scripts/xprop_sim.sh rtl $out/xprop
step "scrub pass check" sh scripts/pass_check_sim.sh rtl $out/pass_check
for level in $LEVELS; do
  step "targets $level" env LEVEL=$level CHECK_DB=build/$level/6_final.odb openroad -exit -no_init scripts/check_targets.tcl
done
step "targets fpc_bank, revision" env LEVEL=fpc_bank BUILD_ROOT=build/frr CHECK_DB=build/frr/fpc_bank/6_final.odb \
  openroad -exit -no_init scripts/check_targets.tcl
step "targets fpc_front, revision" env LEVEL=fpc_front BUILD_ROOT=build/frr CHECK_DB=build/frr/fpc_front/6_final.odb \
  openroad -exit -no_init scripts/check_targets.tcl
step "targets fpc_top, revision" env LEVEL=fpc_top BUILD_ROOT=build/frr CHECK_DB=build/frr/fpc_top/6_final.odb \
  CHECK_SDC=build/frr/sdc/constraints/fpc_top.func.sdc openroad -exit -no_init scripts/check_targets.tcl
step "compare-stage slack" env CHECK_DB=build/fpc_bank/6_final.odb openroad -exit -no_init scripts/compare_slack.tcl
step "clock wires, revision" env BASE_DB=build/fpc_bank/6_final.odb CHECK_DB=build/frr/fpc_bank/6_final.odb \
  openroad -exit -no_init scripts/check_clock_wires.tcl
step "clock wire check fails on bad input" sh tests/clock_wires_bad.sh
for revision in base frr; do
  for mode in func shift; do
    for corner in SS FF; do
      step "flat timing $revision $mode $corner" env FLAT_REVISION=$revision FLAT_MODE=$mode CORNER=$corner \
        sta -no_init -exit scripts/flat_timing.tcl
    done
  done
done
step "bench figures" sh scripts/bench_figures.sh $(for level in $LEVELS; do echo build/signoff/$level; done)

echo "=== summary$summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
