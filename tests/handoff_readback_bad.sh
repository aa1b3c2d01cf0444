#!/bin/sh
# The read-back of the hand-off views must fail on a slower port buffer in the netlist, a missing SPEF, a pin moved
# off its edge in the abstract, a Liberty model whose setup arcs carry 25 ps more, as a driving cell on the clock
# port would give them, and a model whose clock insertion at clk_core has its maximum below its minimum, as
# write_timing_model wrote it in run route-20. Each case reads a copy of a built hand-off in which one file is
# replaced.
revision=${1:-base}
corner=${2:-SS}
source_dir=build/handoff/$revision
work_dir=build/handoff_work/$revision
scratch=build/handoff_work/readback_bad
failures=0

for file in $source_dir/fpc_top.v $source_dir/fpc_top_$corner.spef $source_dir/fpc_top.lef $source_dir/fpc_top_$corner.lib \
    $source_dir/fpc_top.func.sdc $source_dir/reports/ports_func_$corner.tsv $work_dir/outline.txt; do
  [ -f $file ] || { echo "handoff_readback_bad: FAIL (no $file)"; exit 1; }
done
absolute_source=$(cd $source_dir && pwd)

# A copy of the hand-off whose files are links, apart from the reports that the read-back writes.
prepare() {
  rm -rf $scratch/$1
  mkdir -p $scratch/$1/handoff/reports $scratch/$1/work
  for file in $absolute_source/*; do
    [ $(basename $file) = reports ] || ln -s $file $scratch/$1/handoff/
  done
  cp $source_dir/reports/ports_func_$corner.tsv $scratch/$1/handoff/reports/
  cp $work_dir/outline.txt $scratch/$1/work/
}

run() {
  case_name=$1
  tool=$2
  script=$3
  pattern=$4
  HANDOFF_DIR=$scratch/$case_name/handoff HANDOFF_WORK=$scratch/$case_name/work CORNER=$corner \
    $tool $script > $scratch/$case_name/$(basename $script .tcl).log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "$pattern" $scratch/$case_name/$(basename $script .tcl).log; then
    echo "handoff_readback_bad: FAIL ($case_name: exit $status, no line matching '$pattern')"
    failures=$((failures + 1))
  else
    echo "handoff_readback_bad: rejected as it must: $case_name: $(grep -m 1 "$pattern" $scratch/$case_name/$(basename $script .tcl).log)"
  fi
}

netlist() {
  run $1 "sta -no_init -exit" flow/scripts/handoff_readback.tcl "$2"
}

model() {
  run $1 "openroad -exit -no_init" flow/scripts/handoff_readback_model.tcl "$2"
}

# SLOWER PORT BUFFER
# hdr_valid's port buffer becomes its low-VT twin in the netlist alone.
prepare buffer
rm $scratch/buffer/handoff/fpc_top.v
awk '!done && /^ *BUFx2_ASAP7_75t_R port_hdr_valid / { sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_L"); done = 1 } { print }
  END { exit !done }' $source_dir/fpc_top.v > $scratch/buffer/handoff/fpc_top.v ||
  { echo "handoff_readback_bad: FAIL (no port buffer of hdr_valid in $source_dir/fpc_top.v)"; exit 1; }
netlist buffer "^READBACK netlist corner=$corner: FAIL"
grep -q "^  hdr_valid setup" $scratch/buffer/handoff/reports/readback_$corner.rpt ||
  { echo "handoff_readback_bad: FAIL (hdr_valid is not named in the buffer case's report)"; failures=$((failures + 1)); }

# MISSING PARASITICS
prepare spef
rm $scratch/spef/handoff/fpc_top_$corner.spef
netlist spef "^FAIL: read-back of the netlist could not run: missing .*fpc_top_$corner.spef"

# The model's cases need the constraints and wrapper of a good netlist read-back.
prepare good
netlist_status=0
HANDOFF_DIR=$scratch/good/handoff HANDOFF_WORK=$scratch/good/work CORNER=$corner \
  sta -no_init -exit flow/scripts/handoff_readback.tcl > $scratch/good/handoff_readback.log 2>&1 || netlist_status=$?
if [ $netlist_status -ne 0 ]; then
  echo "handoff_readback_bad: FAIL (the unchanged copy did not pass, see $scratch/good/handoff_readback.log)"
  exit 1
fi

# PIN OFF ITS EDGE
# The first rectangle of reg_req moves 1 um into the block.
for case_name in pin model insertion; do
  prepare $case_name
  cp $scratch/good/work/* $scratch/$case_name/work/
  cp $scratch/good/handoff/reports/readback_$corner.rpt $scratch/$case_name/handoff/reports/
done
rm $scratch/pin/handoff/fpc_top.lef
awk '/^  PIN reg_req$/ { inside = 1 }
  inside && !done && /^ *RECT / { $2 += 1.0; $4 += 1.0; print "        " $0; done = 1; next }
  { print }
  END { exit !done }' $source_dir/fpc_top.lef > $scratch/pin/handoff/fpc_top.lef ||
  { echo "handoff_readback_bad: FAIL (no pin reg_req in $source_dir/fpc_top.lef)"; exit 1; }
model pin "^READBACK model corner=$corner: FAIL"
grep -q "^  reg_req is off its left edge" $scratch/pin/handoff/reports/readback_$corner.rpt ||
  { echo "handoff_readback_bad: FAIL (reg_req is not named off its edge in the pin case's report)"; failures=$((failures + 1)); }

# SHIFTED MODEL
rm $scratch/model/handoff/fpc_top_$corner.lib
awk '/timing_type : setup_rising;/ { setup = 1 }
  /timing_type : / && !/setup_rising/ { setup = 0 }
  setup && /values\("/ { match($0, /"[^"]*"/); value = substr($0, RSTART + 1, RLENGTH - 2) + 25.0
    sub(/"[^"]*"/, "\"" value "\""); shifted++ }
  { print }
  END { exit !shifted }' $source_dir/fpc_top_$corner.lib > $scratch/model/handoff/fpc_top_$corner.lib ||
  { echo "handoff_readback_bad: FAIL (no setup arc in $source_dir/fpc_top_$corner.lib)"; exit 1; }
model model "^READBACK model corner=$corner: FAIL"

# INSERTION BELOW ITS MINIMUM
# The maximum clock-tree path of clk_core gets half the minimum's value.
rm $scratch/insertion/handoff/fpc_top_$corner.lib
awk '/^ *pin\("/ { clock = ($0 ~ /pin\("clk_core"\)/) }
  clock && /timing_type : min_clock_tree_path;/ { type = "min" }
  clock && /timing_type : max_clock_tree_path;/ { type = "max" }
  clock && type == "min" && /values\("/ && minimum == "" { match($0, /"[^"]*"/); minimum = substr($0, RSTART + 1, RLENGTH - 2) }
  clock && type == "max" && /values\("/ && minimum != "" { sub(/"[^"]*"/, "\"" minimum / 2 "\""); changed++ }
  { print }
  END { exit !changed }' $source_dir/fpc_top_$corner.lib > $scratch/insertion/handoff/fpc_top_$corner.lib ||
  { echo "handoff_readback_bad: FAIL (no clock-tree path at clk_core in $source_dir/fpc_top_$corner.lib)"; exit 1; }
model insertion "^READBACK model corner=$corner: FAIL"
grep -q "^  insertion of clk_core (rise) has its minimum" $scratch/insertion/handoff/reports/readback_$corner.rpt ||
  { echo "handoff_readback_bad: FAIL (clk_core's insertion is not named in the insertion case's report)"; failures=$((failures + 1)); }

if [ $failures -gt 0 ]; then
  echo "handoff_readback_bad: FAIL ($failures)"
  exit 1
fi
echo "handoff_readback_bad: PASS"
