#!/bin/sh
# The pass check must fail on RTL whose passes end after 201 counted scrubs instead of 316.
scratch=build/pass_check_bad
rm -rf $scratch
mkdir -p $scratch
cp -r rtl $scratch/rtl
sed -i "s/PASS_VISITS_LAST = 9'd315;/PASS_VISITS_LAST = 9'd200;/" $scratch/rtl/fpc_top.sv
grep -q "PASS_VISITS_LAST = 9'd200;" $scratch/rtl/fpc_top.sv || {
  echo "pass_check_bad: the pass length was not found"
  exit 1
}
if PASS_CHECK_TESTS=window sh scripts/pass_check_sim.sh $scratch/rtl $scratch/check > $scratch/check.log 2>&1; then
  echo "pass_check_bad: FAIL (pass_check_sim passed passes of 201 scrubs)"
  exit 1
fi
grep -q "pass check: pass end .* buckets without a current scrub" $scratch/check.log || {
  echo "pass_check_bad: FAIL (pass_check_sim failed, but not on a bucket left unvisited)"
  tail -5 $scratch/check.log
  exit 1
}
echo "pass_check_bad: PASS (pass_check_sim rejects passes of 201 scrubs)"
