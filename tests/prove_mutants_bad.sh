#!/bin/sh
# The proof must fail on a bank whose reset sweep steps two buckets at a time, and on an edit that matches nothing.
scratch=${1:-build/prove_bad}
rm -rf $scratch
mkdir -p $scratch
if PROVE_TABLE=tests/cases/prove_mutants_bad.txt sh scripts/prove_mutants.sh rtl $scratch > $scratch/check.log 2>&1; then
  echo "prove_mutants_bad: FAIL (prove_mutants passed a mutant that changes the bank's macro pins)"
  exit 1
fi
differs=$(grep -c '^FAIL: sweep_step_two: an output differs in frame [0-9]' $scratch/check.log)
unmatched=$(grep -c '^FAIL: edit_not_found: the edit.s text occurs 0 times' $scratch/check.log)
if [ "$differs" -ne 1 ] || [ "$unmatched" -ne 1 ]; then
  echo "prove_mutants_bad: FAIL (prove_mutants failed, but not with a counterexample and an unmatched edit)"
  tail -8 $scratch/check.log
  exit 1
fi
echo "prove_mutants_bad: PASS (prove_mutants rejects both: $(grep '^FAIL: sweep_step_two' $scratch/check.log | cut -c7-))"
