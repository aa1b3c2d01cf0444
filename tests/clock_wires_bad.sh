#!/bin/sh
base=${1:-build/fpc_bank/6_final.odb}
report=${2:-build/frr/fpc_bank/reports/eco_patch.rpt}
scratch=$(mktemp -d)
trap 'rm -rf $scratch' EXIT
failures=0
for file in $base $report; do
  [ -f $file ] || { echo "clock_wires_bad: FAIL (no $file)"; exit 1; }
done

# verdict RUN STATUS TEXT: a PASS run must exit 0 with its PASS line, any other must fail and print TEXT.
verdict() {
  if [ $2 -eq 0 ] && [ "$3" = PASS ] && grep -q '^PASS clock wires: ' $scratch/$1.log; then
    echo "clock_wires_bad: $1 passed as it must: $(grep '^PASS clock wires: ' $scratch/$1.log)"
  elif [ $2 -ne 0 ] && [ "$3" != PASS ] && grep -qF "$3" $scratch/$1.log; then
    echo "clock_wires_bad: $1 rejected as it must: $(grep -m 1 -F "$3" $scratch/$1.log)"
  else
    echo "clock_wires_bad: FAIL ($1 ended with exit $2)"
    grep -E '^(PASS|FAIL)' $scratch/$1.log | tail -5
    failures=$((failures + 1))
  fi
}

check() {
  BASE_DB=$base CHECK_DB=$2 PATCH_REPORT=$3 openroad -exit -no_init scripts/check_clock_wires.tcl > $scratch/$1.log 2>&1
}

# BASE AGAINST ITSELF
check same $base $report
verdict same $? PASS

# DAMAGED COPY
# Of the clock nets that are no leaf of the patch, the first by name gains a 1 um segment and the second loses its wire.
leaves=$(awk '/^CLOCK LEAVES$/ {inside = 1; next} /^$/ {inside = 0} inside {print $3}' $report)
cat > $scratch/damage.tcl <<'TCL'
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set targets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getName] ni $::env(LEAVES)} {
    lappend targets [$net getName]
  }
}
lassign [lsort $targets] extended removed
set wire [[$block findNet $extended] getWire]
set decoder [odb::dbWireDecoder]
$decoder begin $wire
$decoder next
set layer [$decoder getLayer]
$decoder next
lassign [$decoder getPoint] x y
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [$block getDbUnitsPerMicron]}] $y
$encoder end
odb::dbWire_destroy [[$block findNet $removed] getWire]
puts "DAMAGED $extended $removed"
write_db $::env(DAMAGED_DB)
TCL
BASE_DB=$base LEAVES="$leaves" DAMAGED_DB=$scratch/damaged.odb openroad -exit -no_init $scratch/damage.tcl \
  > $scratch/damage.log 2>&1
set -- $(grep '^DAMAGED ' $scratch/damage.log)
if [ $# -ne 3 ] || [ ! -f $scratch/damaged.odb ]; then
  echo "clock_wires_bad: FAIL (no damaged database)"
  tail -5 $scratch/damage.log
  exit 1
fi
check damaged $scratch/damaged.odb $report
status=$?
cp $scratch/damaged.log $scratch/extended.log
cp $scratch/damaged.log $scratch/removed.log
verdict extended $status "FAIL net $2: 0 of "
verdict removed $status "FAIL net $3: "

# MISSING INPUTS
check missing $scratch/missing.odb $report
verdict missing $? "FAIL clock wires: the check could not run: no $scratch/missing.odb"
grep -v '^CLOCK LEAVES$' $report > $scratch/no_leaves.rpt
check no_leaves $base $scratch/no_leaves.rpt
verdict no_leaves $? "no_leaves.rpt has no CLOCK LEAVES section"
awk '{print} /^CLOCK LEAVES$/ {print "three new flip-flops"}' $report > $scratch/unparsed.rpt
check unparsed $base $scratch/unparsed.rpt
verdict unparsed $? "unparsed line in the CLOCK LEAVES section"

[ $failures -eq 0 ] && echo "clock_wires_bad: PASS" || echo "clock_wires_bad: FAIL ($failures)"
[ $failures -eq 0 ]
