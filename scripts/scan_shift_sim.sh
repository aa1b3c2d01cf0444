#!/bin/sh
levels=${*:-fpc_bank fpc_front fpc_top}
revision=${SCAN_REVISION:-base}
limit_s=${SCAN_TIMEOUT_S:-1800}
jobs=${SCAN_JOBS:-4}
failures=0

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

finish() {
  if [ $failures -gt 0 ]; then
    echo "scan_shift_sim: FAIL ($failures failures)"
    exit 1
  fi
  echo "scan_shift_sim: PASS ($names)"
  exit 0
}

# REVISION
# The fast-reroute revision changes only the bank, and its top is the base top with the revised banks, so its
# levels take the revised bank's netlist and the base's others, and are named as in its sign-off configurations.
# The revision has no placed database, so its netlists come from the final ones.
case $revision in
  base)
    suffix=""
    stage=${SCAN_STAGE:-3_place}
    out=${SCAN_OUT:-build/scan}
    ;;
  frr)
    suffix=_frr
    stage=${SCAN_STAGE:-6_final}
    out=${SCAN_OUT:-build/scan_frr}
    ;;
  *)
    fail "unknown revision $revision"
    finish
    ;;
esac
names=$(for level in $levels; do printf '%s ' $level$suffix; done)
names=${names% }

# TOOLS
for tool in openroad yosys verilator python3 timeout; do
  command -v $tool > /dev/null || { fail "no $tool"; finish; }
done
mkdir -p $out

# CELL MODELS
# Functions and flip-flops come from the kit's Liberty; the clock gate, which Liberty leaves out, is written by the tracer.
liberty_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
: > $out/cells.ys
for family in AO INVBUF OA SIMPLE SEQ; do
  for vt in LVT RVT SLVT; do
    for lib in $liberty_dir/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib*; do
      [ -f "$lib" ] || { fail "no $family $vt Liberty in $liberty_dir"; finish; }
      echo "read_liberty -ignore_miss_func $lib" >> $out/cells.ys
    done
  done
done
echo "write_verilog -noattr $out/cells.v" >> $out/cells.ys
timeout 300 yosys -q -s $out/cells.ys > $out/cells.log 2>&1 || { fail "yosys could not model the cells (see $out/cells.log)"; finish; }
models=$(ls tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || { fail "no macro models in tb/models"; finish; }

# NETLISTS
# Each netlist is written from its level's database, unless SCAN_NETLISTS names a folder that holds them.
write_netlist() {
  name=$1
  if [ -n "$SCAN_NETLISTS" ]; then
    [ -f $SCAN_NETLISTS/$name.v ] || { fail "no $SCAN_NETLISTS/$name.v"; return 1; }
    return 0
  fi
  [ -f $out/$name.written ] && return 0
  database=build/$name/$stage.odb
  [ $revision = frr ] && [ $name = fpc_bank ] && database=build/frr/$name/$stage.odb
  [ -f $database ] || { fail "no $database"; return 1; }
  printf 'read_db %s\nwrite_verilog %s\n' $database $out/$name.v > $out/$name.write.tcl
  timeout 600 openroad -exit -no_init $out/$name.write.tcl > $out/$name.write.log 2>&1 && [ -s $out/$name.v ] ||
    { fail "could not write the $name netlist (see $out/$name.write.log)"; return 1; }
  touch $out/$name.written
}
rm -f $out/*.written
netlist_dir=${SCAN_NETLISTS:-$out}

for level in $levels; do
  shown=$level$suffix
  source=build/$level/$stage.odb
  [ $revision = frr ] && source="build/frr/fpc_bank/$stage.odb and the base's other levels"
  echo "scan_shift_sim: $shown from ${SCAN_NETLISTS:-$source}"
  parts=$level
  [ $level = fpc_top ] && parts="fpc_top fpc_bank fpc_front"
  ready=1
  for part in $parts; do
    write_netlist $part || ready=0
  done
  [ $ready = 1 ] || continue

  # TRACE
  rm -f $out/${level}_tb.sv
  python3 scripts/scan_chains.py $level $netlist_dir $out $out/cells.v $models > $out/$level.chains 2>&1
  status=$?
  stray=$(grep -v '^CHAIN \|^BROKEN \|^ERROR ' $out/$level.chains)
  [ -z "$stray" ] || { echo "$stray"; fail "$shown: unparsed tracer output"; continue; }
  while read -r tag k message; do
    case $tag in
      BROKEN) fail "$shown chain $k: $message" ;;
      ERROR) fail "$shown: $k $message" ;;
    esac
  done < $out/$level.chains
  traced=$(grep -c '^CHAIN ' $out/$level.chains)
  if [ $traced -eq 0 ] || [ ! -f $out/${level}_tb.sv ] || [ $status -eq 2 ]; then
    fail "$shown: no chain traced"
    continue
  fi

  # SHIFT
  files="$out/cells.v $out/${level}_clock_gates.v $out/${level}_empty_cells.v $models"
  for part in $parts; do
    files="$files $netlist_dir/$part.v"
  done
  rm -rf $out/obj_$level
  timeout $limit_s verilator --binary -j $jobs --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir $out/obj_$level -o shift $files $out/${level}_tb.sv > $out/$level.build.log 2>&1 ||
    { fail "$shown: verilator could not build the shift bench (see $out/$level.build.log)"; continue; }
  timeout $limit_s $out/obj_$level/shift > $out/$level.shift.log 2>&1
  status=$?
  [ $status -eq 124 ] && { fail "$shown: shift simulation timed out after $limit_s s"; continue; }
  [ $status -eq 0 ] || { fail "$shown: shift simulation exited with $status"; continue; }
  stray=$(grep -v -e '^SHIFT chain ' -e '^SHIFT END$' -e '^- ' $out/$level.shift.log)
  [ -z "$stray" ] || { echo "$stray"; fail "$shown: unparsed lines in $out/$level.shift.log"; continue; }
  grep -q '^SHIFT END$' $out/$level.shift.log || { fail "$shown: the shift simulation did not finish"; continue; }

  # JUDGE
  grep '^CHAIN ' $out/$level.chains > $out/$level.traced
  while read -r tag k length inverted; do
    line=$(grep "^SHIFT chain $k length " $out/$level.shift.log)
    set -- $line
    if [ -z "$line" ]; then
      fail "$shown chain $k: not simulated"
    elif [ "$5" != "$length" ] || [ "$9" -lt 100 ] || [ "${11}" -ne 0 ]; then
      fail "$shown chain $k: $length flip-flops, ${11} of $9 bits wrong at scan_out[$k]"
    else
      polarity=$([ $inverted = 1 ] && echo inverted || echo true)
      echo "PASS: $shown chain $k: $length flip-flops, $9 bits out $polarity after exactly $length cycles"
    fi
  done < $out/$level.traced
done

finish
