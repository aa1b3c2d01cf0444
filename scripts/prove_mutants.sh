#!/bin/sh
rtl_dir=${1:-rtl}
out=${2:-build/prove}
table=${PROVE_TABLE:-tests/cases/prove_mutants.txt}
limit_s=${PROVE_TIMEOUT_S:-240}
macros=tests/cases/prove_macros.sv
failures=0
proved=0

fail() {
  echo "FAIL: $1"
  failures=$((failures + 1))
}

finish() {
  if [ $failures -gt 0 ]; then
    echo "prove_mutants: FAIL ($failures failures, $proved proved, $rtl_dir)"
    exit 1
  fi
  echo "prove_mutants: PASS ($proved proved, $rtl_dir)"
  exit 0
}

# TOOLS AND FILES
for tool in yosys yosys-abc python3 timeout; do
  command -v $tool > /dev/null || { fail "no $tool"; finish; }
done
for file in $table $macros; do
  [ -f $file ] || { fail "no $file"; finish; }
done
[ -d $rtl_dir ] || { fail "no $rtl_dir"; finish; }
mkdir -p $out
[ -s $table ] || { fail "$table holds no proof"; finish; }

# TABLE
# Each line of the table is one proof in seven fields separated by ' | ': name, the design description whose file
# list is read, a wrapper file or '-', the top module, the file to edit, and the text that the edit replaces and its
# replacement, with \n for a line end. The first copy is the design as it stands, the second the edited one.
split_table() {
  python3 - "$table" "$out" << 'EOF'
import sys
table, out = sys.argv[1:3]
for number, line in enumerate(open(table), 1):
    if not line.strip():
        continue
    fields = line.rstrip("\n").split(" | ", 6)
    if len(fields) != 7:
        print(f"BAD {number}")
        continue
    with open(f"{out}/{fields[0]}.fields", "w") as target:
        target.write("\n".join(fields) + "\n")
    print(f"PROOF {fields[0]}")
EOF
}

rm -f $out/*.fields
names=$(split_table) || { fail "cannot read $table"; finish; }
for line in $(echo "$names" | grep '^BAD ' | cut -d' ' -f2); do
  fail "$table line $line does not have seven fields"
done
names=$(echo "$names" | sed -n 's/^PROOF //p')
[ -n "$names" ] || { fail "$table holds no proof"; finish; }

# COPY UNDER TEST
# The edit must match exactly once, so that a change of the RTL cannot turn a proof into one of an unchanged copy.
edit_copy() {
  python3 - "$1" "$2" "$3" << 'EOF'
import sys
path, original, replacement = sys.argv[1:4]
original = original.replace("\\n", "\n")
replacement = replacement.replace("\\n", "\n")
text = open(path).read()
count = text.count(original)
if count != 1:
    print(f"the edit's text occurs {count} times in {path}")
    sys.exit(1)
open(path, "w").write(text.replace(original, replacement))
EOF
}

# One side of the miter: read, flatten, and take the macros' pin boxes out as ports.
side_script() {
  side_label=$1
  shift
  cat << EOF
read_slang --top $top --ignore-assertions $*
hierarchy -check -top $top
proc
flatten
memory -nomap
memory_map
opt_clean
expose -evert $top/t:macro_pins_*
hierarchy -top $top
opt_clean
rename $top $side_label
design -stash $side_label
EOF
}

for name in $names; do
  fields=$out/$name.fields
  field() { sed -n "${1}p" $fields; }
  design=$(field 2)
  wrapper=$(field 3)
  top=$(field 4)
  edited=$(field 5)
  work=$out/$name
  rm -rf $work
  mkdir -p $work
  echo "prove_mutants: $name ($top from $rtl_dir)"

  # SOURCES
  [ -f $design ] || { fail "$name: no $design"; continue; }
  files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design) ||
    { fail "$name: cannot read the file list of $design"; continue; }
  mkdir -p $work/rtl
  cp $rtl_dir/*.sv $work/rtl/ 2> /dev/null
  gold=""
  gate=""
  missing=0
  for file in $files; do
    base=$(basename $file)
    [ -f $rtl_dir/$base ] || { fail "$name: no $rtl_dir/$base"; missing=1; }
    gold="$gold $rtl_dir/$base"
    gate="$gate $work/rtl/$base"
  done
  [ $missing = 0 ] || continue
  if [ "$wrapper" != "-" ]; then
    [ -f $wrapper ] || { fail "$name: no $wrapper"; continue; }
    gold="$gold $wrapper"
    gate="$gate $wrapper"
  fi
  gold="$gold $macros"
  gate="$gate $macros"
  [ -f $work/rtl/$edited ] || { fail "$name: no $edited in $rtl_dir"; continue; }
  message=$(edit_copy $work/rtl/$edited "$(field 6)" "$(field 7)") || { fail "$name: $message"; continue; }

  # MITER
  # Registers start at zero in both copies, and every input, the resets among them, is free from the first cycle.
  {
    side_script gold $gold
    side_script gate $gate
    cat << EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
design -save copies
equiv_make gold gate differences
hierarchy -top differences
equiv_simple
tee -o $work/differences.txt equiv_status
design -load copies
miter -equiv -flatten gold gate miter
hierarchy -top miter
opt -fast
techmap
opt -fast
setundef -zero -init
dffunmap
abc -g AND
opt_clean
write_aiger -zinit -map $work/miter.map $work/miter.aig
EOF
  } > $work/miter.ys
  timeout $limit_s yosys -q -l $work/miter.log -s $work/miter.ys > /dev/null 2>&1
  status=$?
  [ $status -eq 124 ] && { fail "$name: yosys timed out after $limit_s s"; continue; }
  [ $status -eq 0 ] && [ -s $work/miter.aig ] || { fail "$name: yosys could not build the miter (see $work/miter.log)"; continue; }
  # The copies must differ in one cycle at some register or output, or the proof would compare a design with itself.
  unproven=$(sed -n 's/.* are proven and \([0-9]*\) are unproven.*/\1/p' $work/differences.txt)
  if [ -z "$unproven" ]; then
    fail "$name: no comparison of the two copies in $work/differences.txt"
    continue
  elif [ "$unproven" -eq 0 ]; then
    fail "$name: the two copies are the same, so the proof would compare the design with itself"
    continue
  fi
  set -- $(head -1 $work/miter.aig)
  if [ "$1" != "aig" ] || [ "$4" -eq 0 ] || [ "$6" -eq 0 ]; then
    fail "$name: the miter is empty ($(head -1 $work/miter.aig)), so it would prove nothing"
    continue
  fi
  size="$4 registers, $6 gates"

  # PROOF
  # ABC's sequential equivalence: register correspondence by induction, then interpolation and PDR on the rest.
  start=$(date +%s)
  timeout $limit_s yosys-abc -c "read_aiger $work/miter.aig; dprove -v" > $work/dprove.log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -iE '^Networks are (equivalent|not equivalent|undecided)' $work/dprove.log | tail -1 | sed 's/[. ]*Time =.*//; s/\.$//')
  if [ $status -eq 124 ]; then
    fail "$name: undecided, dprove timed out after $limit_s s ($size)"
  elif [ $status -ne 0 ]; then
    fail "$name: dprove exited with $status (see $work/dprove.log)"
  elif echo "$verdict" | grep -q '^Networks are equivalent'; then
    echo "PASS: $name: $verdict after $seconds s ($size)"
    proved=$((proved + 1))
  elif echo "$verdict" | grep -qi 'not equivalent'; then
    frame=$(grep -o 'asserted in frame [0-9]*' $work/dprove.log | head -1 | cut -d' ' -f2-)
    fail "$name: an output differs ${frame:-in an unnamed frame} ($verdict)"
  else
    fail "$name: undecided (${verdict:-no verdict in $work/dprove.log})"
  fi
done

finish
