#!/bin/sh
# The comparison of the two revisions must fail when a pin of the abstract moves and when a timing arc other than
# one of res_data[58] is missing from the fast-reroute model.
base=${1:-build/handoff/base}
corner=${2:-SS}
scratch=build/handoff_work/revisions_bad
rm -rf $scratch
mkdir -p $scratch/pin $scratch/arc
failures=0
for file in $base/fpc_top.lef $base/fpc_top_$corner.lib; do
  [ -f $file ] || { echo "handoff_revisions_bad: FAIL (no $file)"; exit 1; }
done

check() {
  case_name=$1
  pattern=$2
  tclsh flow/scripts/handoff_revisions.tcl $scratch/$case_name.rpt $base $scratch/$case_name $corner > $scratch/$case_name.log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "$pattern" $scratch/$case_name.log; then
    echo "handoff_revisions_bad: FAIL ($case_name: exit $status, no line matching '$pattern')"
    failures=$((failures + 1))
  else
    echo "handoff_revisions_bad: rejected as it must: $case_name: $(grep -m 1 "$pattern" $scratch/$case_name.log)"
  fi
}

# PIN MOVED
# The first rectangle of reg_req moves 1 um into the block.
cp $base/fpc_top_$corner.lib $scratch/pin/
awk '/^  PIN reg_req$/ { inside = 1 }
  inside && !done && /^ *RECT / { $2 += 1.0; $4 += 1.0; print "        " $0; done = 1; next }
  { print }
  END { exit !done }' $base/fpc_top.lef > $scratch/pin/fpc_top.lef ||
  { echo "handoff_revisions_bad: FAIL (no pin reg_req in $base/fpc_top.lef)"; exit 1; }
check pin "^fpc_top.lef: the revisions' abstracts differ"

# ARC MISSING
# The setup arc of hdr_valid becomes a second hold arc.
cp $base/fpc_top.lef $scratch/arc/
awk '/pin\("hdr_valid"\)/ { inside = 1 }
  inside && !done && /timing_type : setup_rising;/ { sub(/setup_rising/, "hold_rising"); done = 1 }
  { print }
  END { exit !done }' $base/fpc_top_$corner.lib > $scratch/arc/fpc_top_$corner.lib ||
  { echo "handoff_revisions_bad: FAIL (no setup arc of hdr_valid in $base/fpc_top_$corner.lib)"; exit 1; }
check arc "^  arc hdr_valid clk_core setup_rising"

if [ $failures -gt 0 ]; then
  echo "handoff_revisions_bad: FAIL ($failures)"
  exit 1
fi
echo "handoff_revisions_bad: PASS"
