#!/bin/sh
# The target check must fail on damaged databases and partition figures, each target on its own line.
stage=${TARGETS_STAGE:-6_final}
root=${BUILD_ROOT:-build}
figures_dir=${CHECK_FIGURES:-$root/checks/targets}
scratch=build/checks/targets_bad
rm -rf $scratch
mkdir -p $scratch/figures $scratch/bank_figures
failures=0

expect() {
  log=$1
  pattern=$2
  if grep -q "$pattern" $log; then
    echo "check_targets_bad: rejected as it must: $(grep -m 1 "$pattern" $log)"
  else
    echo "check_targets_bad: FAIL (no line matching '$pattern' in $log)"
    failures=$((failures + 1))
  fi
}

# BANK
# Regular-VT cells swapped to SLVT, and a starting utilization far above the target and above the final figure.
bank_database=${1:-$root/fpc_bank/3_place.odb}
cat > $scratch/bank.tcl <<TCL
read_db $bank_database
set db [ord::get_db]
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  set name [[\$inst getMaster] getName]
  if {[string match *_ASAP7_75t_R \$name]} {
    \$inst swapMaster [\$db findMaster [string range \$name 0 end-1]SL]
  }
}
[odb::dbDoubleProperty_find \$block start_utilization] setValue 0.70
write_db $scratch/bank.odb
TCL
if openroad -exit -no_init $scratch/bank.tcl > $scratch/bank.log 2>&1; then
  if LEVEL=fpc_bank CHECK_DB=$scratch/bank.odb CHECK_FIGURES=$scratch/bank_figures \
      openroad -exit -no_init scripts/check_targets.tcl > $scratch/bank_check.log 2>&1; then
    echo "check_targets_bad: FAIL (check_targets passed the damaged bank)"
    failures=$((failures + 1))
  fi
  expect $scratch/bank_check.log "^FAIL: fpc_bank: [0-9]* of [0-9]* cells are SLVT"
  expect $scratch/bank_check.log "^FAIL: fpc_bank: the floorplan started at 70.0%"
  expect $scratch/bank_check.log "^FAIL: fpc_bank: .* final against 70.0% at the start"
else
  echo "check_targets_bad: FAIL (could not damage the bank, see $scratch/bank.log)"
  failures=$((failures + 1))
fi

# TOP
# Bank 1 moved 4 um to the right, and partition figures with all cells SLVT and the latest port register 500 ps
# later. Such a spread puts some register at least 250 ps from any mean.
top_database=$root/fpc_top/$stage.odb
for level in fpc_bank fpc_front; do
  figures=$figures_dir/$level.figures
  if [ ! -f $figures ]; then
    echo "check_targets_bad: FAIL (no $figures: run check_targets on $root/$level/6_final.odb first)"
    failures=$((failures + 1))
    continue
  fi
  cat > $scratch/figures/$level.tcl <<TCL
set handle [open $figures]
set figures [read \$handle]
close \$handle
dict set figures slvt [dict get \$figures cells]
dict set figures insertion_max [expr {[dict get \$figures insertion_max] + 500.0}]
puts \$figures
TCL
  tclsh $scratch/figures/$level.tcl > $scratch/figures/$level.figures 2> $scratch/figures/$level.log
  if [ $? -ne 0 ]; then
    echo "check_targets_bad: FAIL (could not edit $figures: $(cat $scratch/figures/$level.log))"
    failures=$((failures + 1))
  fi
done
cat > $scratch/top.tcl <<TCL
read_db $top_database
set bank [[ord::get_db_block] findInst u_bank1]
\$bank setPlacementStatus PLACED
lassign [\$bank getLocation] x y
\$bank setLocation [expr {\$x + 4 * [[ord::get_db_block] getDbUnitsPerMicron]}] \$y
write_db $scratch/$stage.odb
TCL
if openroad -exit -no_init $scratch/top.tcl > $scratch/top.log 2>&1; then
  [ -f $root/fpc_top/$stage.spef ] && ln -sf "$(cd $root/fpc_top && pwd)/$stage.spef" $scratch/$stage.spef
  if LEVEL=fpc_top CHECK_DB=$scratch/$stage.odb CHECK_FIGURES=$scratch/figures \
      openroad -exit -no_init scripts/check_targets.tcl > $scratch/top_check.log 2>&1; then
    echo "check_targets_bad: FAIL (check_targets passed the damaged top)"
    failures=$((failures + 1))
  fi
  expect $scratch/top_check.log "^FAIL: channel u_bank0 to u_bank1 1[34]\.[0-9]* um"
  expect $scratch/top_check.log "^FAIL: channel u_bank1 to u_front [56]\.[0-9]* um"
  expect $scratch/top_check.log "^FAIL: all levels: [0-9]* of [0-9]* cells are SLVT"
  expect $scratch/top_check.log "^FAIL: u_bank0: port registers"
  far=$(sed -n 's/^FAIL: u_bank0: port registers .* at most \([0-9.]*\) ps from their mean.*/\1/p' $scratch/top_check.log)
  if ! awk -v far="$far" 'BEGIN { exit !(far > 250) }'; then
    echo "check_targets_bad: FAIL (u_bank0 lies ${far:-no} ps from the mean, where the spread puts it beyond 250)"
    failures=$((failures + 1))
  fi
else
  echo "check_targets_bad: FAIL (could not damage the top, see $scratch/top.log)"
  failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
  echo "check_targets_bad: FAIL ($failures)"
  exit 1
fi
echo "check_targets_bad: PASS"
