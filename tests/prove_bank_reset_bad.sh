#!/bin/sh
# The bank's reset proof must fail on a queue whose pointers and count have lost their reset, since an operation
# offered in reset is then taken.
scratch=${1:-build/prove_bank_reset_bad}
rm -rf $scratch
mkdir -p $scratch
cp -r rtl $scratch/rtl
sed -i "s/    if (!rst_core_n) begin/    if (1'b0) begin/" $scratch/rtl/fpc_bank_queue.sv
grep -q "if (1'b0) begin" $scratch/rtl/fpc_bank_queue.sv || {
  echo "prove_bank_reset_bad: the reset of the queue pointers was not found"
  exit 1
}
if sh scripts/prove_bank_reset.sh $scratch/rtl $scratch/out > $scratch/check.log 2>&1; then
  echo "prove_bank_reset_bad: FAIL (prove_bank_reset passed a queue that ignores reset)"
  exit 1
fi
grep -q '^FAIL: bank_op_valid_in_reset: the copies differ within two cycles of the start' $scratch/check.log || {
  echo "prove_bank_reset_bad: FAIL (prove_bank_reset failed, but without a counterexample)"
  tail -5 $scratch/check.log
  exit 1
}
echo "prove_bank_reset_bad: PASS (prove_bank_reset rejects the queue: $(grep '^FAIL: ' $scratch/check.log | cut -c7-))"
