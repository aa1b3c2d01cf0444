#!/bin/sh
# Flat timing must fail when a partition's parasitics are missing, when a cell of a partition netlist has no Liberty
# and when a loaded net has no parasitics. The top here is a small one of the test's own, so the partitions' final
# netlists are enough.
stage=${FLAT_STAGE:-6_final}
source_root=${FLAT_SOURCE:-build}
scratch=build/checks/flat_bad
rm -rf $scratch
mkdir -p $scratch/fpc_top $scratch/fpc_bank $scratch/fpc_front
failures=0

for file in $source_root/fpc_bank/$stage.v $source_root/fpc_bank/$stage.spef $source_root/fpc_front/$stage.v \
    $source_root/fpc_front/$stage.spef; do
  [ -f $file ] || { echo "flat_timing_bad: FAIL (no $file)"; exit 1; }
done
source_dir=$(cd $source_root && pwd)

# TOP
cat > $scratch/fpc_top/$stage.v <<VERILOG
module fpc_top (clk_core);
  input clk_core;
  fpc_bank u_bank0 (.clk_core(clk_core));
  fpc_front u_front (.clk_core(clk_core));
endmodule
VERILOG
: > $scratch/fpc_top/$stage.spef
ln -s $source_dir/fpc_bank/$stage.v $scratch/fpc_bank/$stage.v
ln -s $source_dir/fpc_front/$stage.spef $scratch/fpc_front/$stage.spef

run() {
  CORNER=SS FLAT_STAGE=$stage FLAT_BUILD=$scratch FLAT_OUT=$scratch sta -no_init -exit scripts/flat_timing.tcl > $scratch/$1.log 2>&1
  status=$?
  if [ $status -eq 0 ] || ! grep -q "$2" $scratch/$1.log; then
    echo "flat_timing_bad: FAIL (exit $status, no line matching '$2' in $scratch/$1.log)"
    failures=$((failures + 1))
  else
    echo "flat_timing_bad: rejected as it must: $(grep -m 1 "$2" $scratch/$1.log | cut -c 1-200)"
  fi
}

# MISSING PARASITICS
ln -s $source_dir/fpc_front/$stage.v $scratch/fpc_front/$stage.v
run missing "^FAIL: flat timing could not run: missing $scratch/fpc_bank/$stage.spef$"

# UNLINKED CELL
# The first scan flip-flop of the front is given a cell name that no library holds.
ln -s $source_dir/fpc_bank/$stage.spef $scratch/fpc_bank/$stage.spef
rm $scratch/fpc_front/$stage.v
awk '!done && /^ *SDFHx1_ASAP7_75t_[LRS]+ / { sub(/SDFHx1_ASAP7_75t_/, "SDFHx1_ASAP7_75t_Q"); done = 1 } { print }' \
  $source_root/fpc_front/$stage.v > $scratch/fpc_front/$stage.v
grep -q 'SDFHx1_ASAP7_75t_Q' $scratch/fpc_front/$stage.v || { echo "flat_timing_bad: FAIL (no flip-flop to rename)"; exit 1; }
run unlinked "^FAIL: flat timing could not run: unlinked instances: SDFHx1_ASAP7_75t_Q[LRS]* (1, such as u_front/"

# NET WITHOUT PARASITICS
# The top's clock net is annotated, and the bank's first inner net with two pins or more loses its parasitics.
rm $scratch/fpc_front/$stage.v $scratch/fpc_bank/$stage.spef
ln -s $source_dir/fpc_front/$stage.v $scratch/fpc_front/$stage.v
awk '/^\*(NAME_MAP|PORTS)/ { exit } { sub(/^\*DESIGN .*/, "*DESIGN \"fpc_top\"") } { print }' \
  $source_dir/fpc_bank/$stage.spef > $scratch/fpc_top/$stage.spef
cat >> $scratch/fpc_top/$stage.spef <<SPEF

*PORTS
clk_core I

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

if [ $failures -gt 0 ]; then
  echo "flat_timing_bad: FAIL ($failures)"
  exit 1
fi
echo "flat_timing_bad: PASS"
