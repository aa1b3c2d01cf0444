#!/bin/sh
stage=${FLAT_STAGE:-6_final}
source_root=${FLAT_SOURCE:-build}
scratch=${FLAT_SCRATCH:-build/checks/flat_bad}
rm -rf $scratch
mkdir -p $scratch/fpc_top $scratch/fpc_bank $scratch/fpc_front
failures=0

for file in $source_root/fpc_bank/$stage.v $source_root/fpc_bank/$stage.spef $source_root/fpc_front/$stage.v \
    $source_root/fpc_front/$stage.spef tests/cases/flat_timing_top.sdc; do
  [ -f $file ] || { echo "flat_timing_bad: FAIL (no $file)"; exit 1; }
done
source_dir=$(cd $source_root && pwd)

# TOP
# The top is a small one of the test's own, so the partitions' final netlists are enough.
cat > $scratch/fpc_top/$stage.v <<VERILOG
module fpc_top (clk_core, op_valid);
  input clk_core;
  input op_valid;
  fpc_bank u_bank0 (.clk_core(clk_core), .op_valid(op_valid));
  fpc_front u_front (.clk_core(clk_core));
endmodule
VERILOG
: > $scratch/fpc_top/$stage.spef
ln -s $source_dir/fpc_bank/$stage.v $scratch/fpc_bank/$stage.v
ln -s $source_dir/fpc_front/$stage.spef $scratch/fpc_front/$stage.spef

# A case runs the check in func mode at SS on the scratch files, with the variables given after the line that it
# must print, and must fail.
run() {
  name=$1
  expected=$2
  shift 2
  env FLAT_MODE=func CORNER=SS FLAT_STAGE=$stage FLAT_TOP=$scratch/fpc_top FLAT_BANK=$scratch/fpc_bank \
    FLAT_FRONT=$scratch/fpc_front FLAT_SDC=tests/cases/flat_timing_top.sdc FLAT_OUT=$scratch "$@" \
    sta -no_init -exit scripts/flat_timing.tcl > $scratch/$name.log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "$expected" $scratch/$name.log; then
    echo "flat_timing_bad: FAIL (exit $status, no line matching '$expected' in $scratch/$name.log)"
    failures=$((failures + 1))
  else
    echo "flat_timing_bad: rejected as it must: $(grep -m 1 "$expected" $scratch/$name.log | cut -c 1-200)"
  fi
}

# UNKNOWN MODE
run mode "^FAIL: flat timing could not run: FLAT_MODE must be func or shift, not capture$" FLAT_MODE=capture

# MISSING PARASITICS
ln -s $source_dir/fpc_front/$stage.v $scratch/fpc_front/$stage.v
run parasitics "^FAIL: flat timing could not run: missing $scratch/fpc_bank/$stage.spef$"

# UNLINKED CELL
# The first scan flip-flop of the front is given a cell name that no library holds.
ln -s $source_dir/fpc_bank/$stage.spef $scratch/fpc_bank/$stage.spef
rm $scratch/fpc_front/$stage.v
awk '!done && /^ *SDFHx1_ASAP7_75t_[LRS]+ / { sub(/SDFHx1_ASAP7_75t_/, "SDFHx1_ASAP7_75t_Q"); done = 1 } { print }' \
  $source_root/fpc_front/$stage.v > $scratch/fpc_front/$stage.v
grep -q 'SDFHx1_ASAP7_75t_Q' $scratch/fpc_front/$stage.v || { echo "flat_timing_bad: FAIL (no flip-flop to rename)"; exit 1; }
run unlinked "^FAIL: flat timing could not run: unlinked instances: SDFHx1_ASAP7_75t_Q[LRS]* (1, such as u_front/"

# NET WITHOUT PARASITICS
# The top's two nets are annotated, and the bank's first inner net with two pins or more loses its parasitics.
rm $scratch/fpc_front/$stage.v $scratch/fpc_bank/$stage.spef
ln -s $source_dir/fpc_front/$stage.v $scratch/fpc_front/$stage.v
awk '/^\*(NAME_MAP|PORTS)/ { exit } { sub(/^\*DESIGN .*/, "*DESIGN \"fpc_top\"") } { print }' \
  $source_dir/fpc_bank/$stage.spef > $scratch/fpc_top/$stage.spef
cat >> $scratch/fpc_top/$stage.spef <<SPEF

*PORTS
clk_core I
op_valid I

*D_NET clk_core 1.0
*CONN
*P clk_core I
*I u_bank0:clk_core I
*I u_front:clk_core I
*CAP
1 clk_core:1 1.0
*RES
1 clk_core clk_core:1 0.01
2 clk_core:1 u_bank0:clk_core 0.01
3 clk_core:1 u_front:clk_core 0.01
*END

*D_NET op_valid 0.001
*CONN
*P op_valid I
*I u_bank0:op_valid I
*CAP
1 op_valid 0.001
*RES
1 op_valid u_bank0:op_valid 0.01
*END
SPEF
awk '/^\*D_NET / { block = $0 "\n"; inside = 1; ports = 0; pins = 0; next }
  inside { block = block $0 "\n" }
  inside && /^\*P / { ports++ }
  inside && /^\*I / { pins++ }
  inside && /^\*END/ { inside = 0; if (!dropped && ports == 0 && pins > 1) { dropped = 1 } else { printf "%s", block }; next }
  !inside { print }
  END { exit !dropped }' $source_dir/fpc_bank/$stage.spef > $scratch/fpc_bank/$stage.spef ||
  { echo "flat_timing_bad: FAIL (no bank net to drop)"; exit 1; }
run unannotated "^FAIL: flat timing could not run: 1 loaded nets without parasitics, such as u_bank0/"

# MISSING CONSTRAINTS
# The revision's patched constraints are named but absent.
rm $scratch/fpc_bank/$stage.spef
ln -s $source_dir/fpc_bank/$stage.spef $scratch/fpc_bank/$stage.spef
run constraints "^FAIL: flat timing could not run: missing $scratch/fpc_top.func.sdc$" FLAT_REVISION=frr \
  FLAT_SDC=$scratch/fpc_top.func.sdc

# SCAN MODE
# The revision's copy of the shift constraints lets scan_en go low.
copy=$scratch/fpc_top.shift.sdc
sed 's/^set_case_analysis 1 \[get_ports scan_en\]$/set_case_analysis 0 [get_ports scan_en]/' constraints/fpc_top.shift.sdc > $copy
grep -q '^set_case_analysis 0 \[get_ports scan_en\]$' $copy ||
  { echo "flat_timing_bad: FAIL (no case analysis on scan_en to change)"; exit 1; }
run scan "^FAIL: flat timing could not run: case analysis on the ports in $copy differs from constraints/fpc_top.shift.sdc$" \
  FLAT_REVISION=frr FLAT_MODE=shift FLAT_SDC=$copy

# PARTITION DERATE
# The top's constraints lose their derates, so the bank's own no longer match them.
grep -v '^set_timing_derate' tests/cases/flat_timing_top.sdc > $scratch/no_derates.sdc
derate="'set_timing_derate -early 0.95 -cell_delay'"
run derates "^FAIL: flat timing could not run: constraints/fpc_bank.func.sdc line [0-9]*: $derate differs from the derates of $scratch/no_derates.sdc$" \
  FLAT_SDC=$scratch/no_derates.sdc

# PORT PATH
# The path from the top's port op_valid into the bank misses setup, and the verdict must count it.
run port "^FLAT revision=base mode=func corner=SS: FAIL (negative slack"
grep -q "^FLAT revision=base mode=func corner=SS setup_wns=-[0-9.]* .* setup_worst=op_valid->u_bank0/" $scratch/port.log || {
  echo "flat_timing_bad: FAIL (the worst setup path of $scratch/port.log does not start at op_valid)"
  failures=$((failures + 1))
}

if [ $failures -gt 0 ]; then
  echo "flat_timing_bad: FAIL ($failures)"
  exit 1
fi
echo "flat_timing_bad: PASS"
