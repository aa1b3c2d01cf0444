#!/bin/bash
cd "$(dirname "$0")/.."

LEVELS="fpc_bank fpc_front fpc_top"
out=build/checks
mkdir -p $out
passed=0
failed=0
summary=""

step() {
  local name=$1
  shift
  local log=$out/signoff_$(echo "$name" | tr -c 'A-Za-z0-9_\n' '_').log
  echo "=== $name"
  "$@" > $log 2>&1
  local status=$?
  # A step that fails without a result line shows the end of its log.
  if ! grep -E '^(PASS|FAIL|NOTE|FLAT|CHECK TARGETS|scan_shift_sim|xprop|bench_figures|fpc_[a-z]+ [0-9a-zA-Z_]+$|[0-9a-zA-Z_]+ [0-9]+ s$)' $log &&
      [ $status -ne 0 ]; then
    tail -5 $log
  fi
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

# BUILD
# Partitions first, then their views from the final databases, then the top, which reads both, then the fast-reroute
# revision on the routed bank and the top's GDS with it.
for target in bank-final front-final bank-views front-views top-final eco-frr-bank eco-frr-top; do
  step "make $target" make $target
done

# SIGN-OFF
# The top's check of levels needs each partition's own run, so the partitions go first, and the revised bank before
# the revised top. Verdicts are printed as they
# come and stay out of the exit status, which counts the builds and the project's own checks.
for level in $LEVELS fpc_bank_frr fpc_top_frr; do
  echo "=== signoff $level"
  signoff run signoff/$level.toml -j 4 --record --out build/signoff/$level 2>&1 | tee $out/signoff_$level.log
  verdict=$(grep '^SIGNOFF ' $out/signoff_$level.log | tail -1)
  summary="$summary
      signoff $level: ${verdict:-no verdict}"
done

# OWN CHECKS
mkdir -p $out/netlists
for level in $LEVELS; do
  ln -sf ../../$level/6_final.v $out/netlists/$level.v
done
step "scan shift simulation" env SCAN_NETLISTS=$out/netlists SCAN_OUT=$out/scan sh scripts/scan_shift_sim.sh
step "four-state simulation" sh scripts/xprop_sim.sh rtl $out/xprop
for level in $LEVELS; do
  step "targets $level" env LEVEL=$level CHECK_DB=build/$level/6_final.odb openroad -exit -no_init scripts/check_targets.tcl
done
step "compare-stage slack" env CHECK_DB=build/fpc_bank/6_final.odb openroad -exit -no_init scripts/compare_slack.tcl
for corner in SS FF; do
  step "flat timing $corner" env CORNER=$corner sta -no_init -exit scripts/flat_timing.tcl
done
step "bench figures" sh scripts/bench_figures.sh $(for level in $LEVELS; do echo build/signoff/$level; done)

echo "=== summary$summary"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
