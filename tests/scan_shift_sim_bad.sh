#!/bin/sh
# The scan shift check must fail on a bank netlist in which one flip-flop's scan input is tied off, in the base and
# in the fast-reroute revision, where the tie is on one of the revision's own flip-flops.
scratch=${1:-build/scan_bad}
rm -rf $scratch
mkdir -p $scratch/netlists $scratch/netlists_frr
printf 'read_db build/fpc_bank/%s.odb\nwrite_verilog %s/original.v\n' ${SCAN_STAGE:-3_place} $scratch > $scratch/write.tcl
openroad -exit -no_init $scratch/write.tcl > $scratch/write.log 2>&1 || {
  echo "scan_shift_sim_bad: FAIL (no bank netlist, see $scratch/write.log)"
  exit 1
}

# CUT
awk '/\.SI\(/ && ++count == 200 && !/scan_in/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 1 }
  { print } END { exit !cut }' $scratch/original.v > $scratch/netlists/fpc_bank.v || {
  echo "scan_shift_sim_bad: FAIL (no scan input to cut)"
  exit 1
}
revised=build/frr/fpc_bank/6_final.v
[ -f $revised ] || {
  echo "scan_shift_sim_bad: FAIL (no $revised)"
  exit 1
}
awk '/way_stack_changed\$_DFF_P_/ && !cut { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; cut = 1 }
  { print } END { exit !cut }' $revised > $scratch/netlists_frr/fpc_bank.v || {
  echo "scan_shift_sim_bad: FAIL (no scan input of a revision flip-flop to cut)"
  exit 1
}

# BASE
if SCAN_NETLISTS=$scratch/netlists SCAN_OUT=$scratch/out sh scripts/scan_shift_sim.sh fpc_bank > $scratch/check.log 2>&1; then
  echo "scan_shift_sim_bad: FAIL (scan_shift_sim passed a bank with a cut chain)"
  exit 1
fi
open=$(grep -c '^FAIL: fpc_bank chain [0-7]: open in fpc_bank at net ' $scratch/check.log)
[ "$open" -eq 1 ] || {
  echo "scan_shift_sim_bad: FAIL (scan_shift_sim failed, but found $open open chains where one was cut)"
  tail -12 $scratch/check.log
  exit 1
}

# REVISION
if SCAN_REVISION=frr SCAN_NETLISTS=$scratch/netlists_frr SCAN_OUT=$scratch/out_frr sh scripts/scan_shift_sim.sh fpc_bank \
    > $scratch/check_frr.log 2>&1; then
  echo "scan_shift_sim_bad: FAIL (scan_shift_sim passed a revised bank with a cut chain)"
  exit 1
fi
open=$(grep -c '^FAIL: fpc_bank_frr chain [0-7]: open in fpc_bank at net ' $scratch/check_frr.log)
[ "$open" -eq 1 ] || {
  echo "scan_shift_sim_bad: FAIL (scan_shift_sim failed on the revision, but found $open open chains where one was cut)"
  tail -12 $scratch/check_frr.log
  exit 1
}
echo "scan_shift_sim_bad: PASS (scan_shift_sim rejects both cut chains: $(grep ': open in ' $scratch/check.log | cut -c7-); $(grep ': open in ' $scratch/check_frr.log | cut -c7-))"
