#!/bin/bash
# Checks run on every landing; any failure stops the run with a non-zero exit.
set -euo pipefail
cd "$(dirname "$0")/.."

LEVELS="fpc_bank fpc_front fpc_top"
REVISION_CONFIGURATIONS="fpc_bank_frr fpc_top_frr"
failed=0
passed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: ok"
  else
    failed=$((failed + 1))
    echo "--- $name: FAILED"
  fi
}

# FUNCTION
# Each level runs the whole-top bench where the block stands, then its mutants and, since RTL freeze, coverage. The
# fast-reroute revision's sources are the patched copy, and its two configurations run the bench alone.
mkdir -p build/ci
step "fast-reroute sources" make eco-frr-src
for level in $LEVELS; do
  ( signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/$level.ci \
      > build/ci/$level.log 2>&1; echo $? > build/ci/$level.status ) &
done
for config in $REVISION_CONFIGURATIONS; do
  ( signoff run signoff/$config.toml --only lock,design,bench -j 2 --out build/signoff/$config.ci \
      > build/ci/$config.log 2>&1; echo $? > build/ci/$config.status ) &
done
wait
for level in $LEVELS; do
  step "$level lock, design, bench, mutants, coverage" sh -c "cat build/ci/$level.log; test \"\$(cat build/ci/$level.status)\" = 0"
done
for config in $REVISION_CONFIGURATIONS; do
  step "$config lock, design, bench" sh -c "cat build/ci/$config.log; test \"\$(cat build/ci/$config.status)\" = 0"
done

# BENCH FIGURES
step "bench figures against the targets" sh scripts/bench_figures.sh build/signoff/fpc_top.ci
step "bench figure check fails on bad runs" sh tests/bench_figures_bad.sh

# REFERENCE MODEL AND OWN SIMULATIONS
step "model self-test" python3 model/fpc_model.py --self-test
step "four-state simulation" sh scripts/xprop_sim.sh
step "four-state simulation fails on a bad design" sh tests/xprop_sim_bad.sh
step "scrub pass check" sh scripts/pass_check_sim.sh
step "scrub pass check fails on short passes" sh tests/pass_check_bad.sh

# SIGN-OFF SCRIPT
step "sign-off verdicts other than SIGNOFF PASS fail" sh tests/signoff_verdict_bad.sh

# FLOW OF THE BANK THROUGH PLACEMENT
step "bank flow through placement" make build/fpc_bank/3_place.odb
step "bank early sign-off on the placed database" \
  signoff run signoff/fpc_bank.toml --early build/fpc_bank/3_place.odb --out build/signoff/fpc_bank.early
step "bank floorplan check" make flow-check-bank
step "floorplan check fails on a flipped macro" make flow-check-bad
step "compare-stage slack on the placed bank" \
  env CHECK_DB=build/fpc_bank/3_place.odb openroad -exit -no_init scripts/compare_slack.tcl
step "compare-stage check fails on a short clock" sh tests/compare_slack_bad.sh build/fpc_bank/3_place.odb

# FRONT THROUGH PLACEMENT AND PARTITION VIEWS
# The top's early run times the partitions through views of their placed databases.
step "front flow through placement" make build/fpc_front/3_place.odb
step "front early sign-off on the placed database" \
  signoff run signoff/fpc_front.toml --early build/fpc_front/3_place.odb --out build/signoff/fpc_front.early
step "partition views from the placed databases" make FLOW_VIEW_SOURCE=3_place build/fpc_bank/views/written build/fpc_front/views/written

# TOP FROM ITS SYNTHESIZED NETLIST
step "top synthesis" make build/fpc_top/1_synth.v
step "top early sign-off on the synthesized netlist" \
  signoff run signoff/fpc_top.toml --early build/fpc_top/1_synth.v --out build/signoff/fpc_top.early

# STAGE CHECKS SEEN TO FAIL
step "stage checks fail on a damaged database" sh tests/stage_checks_bad.sh build/fpc_bank/3_place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
