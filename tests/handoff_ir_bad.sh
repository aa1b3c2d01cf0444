#!/bin/sh
# The hand-off's drop report must fail when a sign-off run judged another database than the one handed off, and
# when a level's sign-off run is missing.
run=${1:-build/signoff/fpc_bank}
recorded=${2:-build/fpc_bank/6_final.odb}
scratch=build/handoff_work/ir_bad
rm -rf $scratch
mkdir -p $scratch
failures=0
[ -f $run/report.json ] || { echo "handoff_ir_bad: FAIL (no $run/report.json)"; exit 1; }
[ -f $recorded ] || { echo "handoff_ir_bad: FAIL (no $recorded)"; exit 1; }

check() {
  case_name=$1
  pattern=$2
  shift 2
  tclsh flow/scripts/handoff_ir.tcl $scratch/$case_name.rpt "$@" > $scratch/$case_name.log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "$pattern" $scratch/$case_name.log; then
    echo "handoff_ir_bad: FAIL ($case_name: exit $status, no line matching '$pattern')"
    failures=$((failures + 1))
  else
    echo "handoff_ir_bad: rejected as it must: $case_name: $(grep -m 1 "$pattern" $scratch/$case_name.log)"
  fi
}

# ANOTHER DATABASE
# The handed-off file is a copy of the database with one byte more.
cp $recorded $scratch/changed.odb
printf 'x' >> $scratch/changed.odb
check changed "judged another $recorded than $scratch/changed.odb" fpc_bank $run "$recorded $scratch/changed.odb"

# MISSING RUN
check missing "fpc_bank: FAIL, .*$scratch/no_run/report.json" fpc_bank $scratch/no_run "$recorded $recorded"

if [ $failures -gt 0 ]; then
  echo "handoff_ir_bad: FAIL ($failures)"
  exit 1
fi
echo "handoff_ir_bad: PASS"
