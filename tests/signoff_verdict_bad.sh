#!/bin/sh
# Only a sign-off run with exit 0 and a SIGNOFF PASS line may count as passed.
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf $work' EXIT

printf 'figures: x=1\nSIGNOFF PASS fpc_bank: 29 passed\n' > $work/pass.log
printf 'SIGNOFF FAIL fpc_bank (not signed off): 28 passed; failed: setup/func/SS\n' > $work/fail.log
printf 'SIGNOFF OPEN fpc_bank (not signed off): 28 passed; open: drc\n' > $work/open.log
printf 'SIGNOFF ERROR: cannot read signoff/fpc_bank.toml\n' > $work/error.log
printf 'SIGNOFF PARTIAL fpc_bank (not signed off): 3 passed; not run: timing\n' > $work/partial.log
printf 'Traceback (most recent call last):\n' > $work/crash.log

status=0
expect() {
  result=$(bash -c ". scripts/signoff_verdict.sh; signoff_verdict $2 $3")
  code=$?
  judged=fail
  [ $code -eq 0 ] && judged=pass
  if [ "$1" = "$judged" ]; then
    echo "ok    $1: $2 exit $3 -> $result"
  else
    echo "WRONG expected $1: $2 exit $3 -> $result"
    status=1
  fi
}

expect pass $work/pass.log 0
expect fail $work/pass.log 1
expect fail $work/fail.log 1
expect fail $work/open.log 0
expect fail $work/error.log 2
expect fail $work/partial.log 0
expect fail $work/crash.log 1
expect fail $work/missing.log 0

if [ $status -eq 0 ]; then
  echo "PASS signoff verdicts: one pass and seven failures judged as such"
else
  echo "FAIL signoff verdicts"
fi
exit $status
