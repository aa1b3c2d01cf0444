#!/bin/sh
# The hand-off's flat timing step keeps a miss (exit 1, with its verdict line) but must fail when flat timing cannot
# run. Here its command, as flow/handoff.mk builds it, is given a folder without netlists.
scratch=build/handoff_work/flat_bad
rm -rf $scratch
mkdir -p $scratch/source
command=$(make -s --no-print-directory --eval 'handoff-flat-command: ; @echo '"'"'$(call HANDOFF_FLAT,SS,func,base,'$scratch'/out,'$scratch'/source,constraints/fpc_top.func.sdc)'"'" handoff-flat-command)
case "$command" in
  *flat_timing.tcl*) ;;
  *) echo "handoff_flat_bad: FAIL (no flat timing command from flow/handoff.mk: '$command')"; exit 1 ;;
esac
sh -c "$command" > $scratch/run.log 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "FAIL: flat timing could not run" $scratch/run.log; then
  echo "handoff_flat_bad: FAIL (exit $status without the line 'FAIL: flat timing could not run', see $scratch/run.log)"
  exit 1
fi
echo "handoff_flat_bad: rejected as it must: $(grep -m 1 'FAIL: flat timing could not run' $scratch/run.log)"
