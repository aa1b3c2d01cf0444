#!/bin/sh
rtl_dir=${1:-rtl}
out=${2:-build/prove_bank_reset}
limit_s=${PROVE_TIMEOUT_S:-480}
macros=tests/cases/prove_macros.sv
design=designs/fpc_bank.json

fail() {
  echo "FAIL: $1"
  echo "prove_bank_reset: FAIL ($rtl_dir)"
  exit 1
}

# TOOLS AND FILES
for tool in yosys sby yices-smt2 python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f $macros ] || fail "no $macros"
[ -f $design ] || fail "no $design"
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design) ||
  fail "cannot read the file list of $design"
sources=""
for file in $files; do
  base=$(basename $file)
  [ -f $rtl_dir/$base ] || fail "no $rtl_dir/$base"
  sources="$sources $(cd $rtl_dir && pwd)/$base"
done
rm -rf $out
mkdir -p $out
echo "prove_bank_reset: fpc_bank from $rtl_dir"

# CUT BANK
# The bank is flattened with its macros' pins as ports, so that two copies can share the macros' read data.
cat > $out/cut.ys << EOF
read_slang --top fpc_bank --ignore-assertions $sources $(pwd)/$macros
hierarchy -check -top fpc_bank
proc
flatten
memory -nordff
opt_clean
expose -evert fpc_bank/t:macro_pins_*
hierarchy -top fpc_bank
opt_clean
rename fpc_bank bank_cut
write_verilog -noattr $out/bank_cut.v
EOF
timeout $limit_s yosys -q -l $out/cut.log -s $out/cut.ys > /dev/null 2>&1 && [ -s $out/bank_cut.v ] ||
  fail "yosys could not flatten the bank (see $out/cut.log)"

# PAIR
# Two copies see the same inputs, except that the second copy's op_valid is free while rst_core_n is low. Every
# output and every register must match, except three that such an operation can leave different: a queue entry
# that is not live, and the issue register's bucket and window while no read or capture follows. The queue's
# pointers agree with its count unless pushes have wrapped the count, and by then every entry has been written again.
python3 - $out/bank_cut.v $out/pair.sv << 'EOF' || fail "cannot write the pair of banks"
import re
import sys

netlist, pair = sys.argv[1:3]
text = open(netlist).read()
body = text[text.index("module bank_cut"):]
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", body, re.M)
registers = re.findall(r"^\s*reg\s*(?:\[\d+:\d+\])?\s*(\\\S+|\w+)\s*;", body, re.M)
if not ports or not registers:
    sys.exit("no ports or registers in the flattened bank")


def local(name):
    return "copy_" + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))


def inside(copy, name):
    return f"{copy}.{name} " if name.startswith("\\") else f"{copy}.{name}"


queue_entry = re.compile(r"^\\u_queue\.entries\[(\d+)\]$")
apart = {"\\u_operation.issue_bucket", "\\u_operation.issue_window"}
needed = {"\\u_queue.write_pointer", "\\u_queue.read_pointer", "\\u_queue.count", "\\u_issue.read_valid",
          "\\u_issue.capture_valid"} | apart
missing = needed - set(registers)
if missing:
    sys.exit("the flattened bank has no " + ", ".join(sorted(missing)))
entries = sorted(int(queue_entry.match(name).group(1)) for name in registers if queue_entry.match(name))
if entries != list(range(len(entries))) or len(entries) < 6:
    sys.exit("the queue entries of the flattened bank are not numbered from 0")

lines = ["module bank_reset_pair ("]
lines.append(",\n".join([f"  input logic {width} {name} " for direction, width, name in ports if direction == "input"]
                        + ["  input logic op_valid_other"]))
lines += [");", ""]
for direction, width, name in ports:
    if direction == "output":
        lines.append(f"  logic {width} first_{local(name)};")
        lines.append(f"  logic {width} second_{local(name)};")
for copy in ("first", "second"):
    connections = []
    for direction, width, name in ports:
        if direction == "output":
            connections.append(f"    .{name} ({copy}_{local(name)})")
        elif name == "op_valid" and copy == "second":
            connections.append(f"    .{name} (rst_core_n ? op_valid : op_valid_other)")
        else:
            connections.append(f"    .{name} ({name} )")
    lines += ["", f"  bank_cut u_{copy} (", ",\n".join(connections), "  );"]

write_pointer = inside("u_first", "\\u_queue.write_pointer")
read_pointer = inside("u_first", "\\u_queue.read_pointer")
count = inside("u_first", "\\u_queue.count")
depth = 6
lines += [
    "",
    "  // QUEUE STATE",
    "  logic [2:0] used;",
    "  logic [2:0] counted;",
    "  logic       consistent;",
    "  logic [7:0] live;",
    "",
    "  always_comb begin",
    f"    used = {write_pointer} >= {read_pointer} ? {write_pointer} - {read_pointer} : {write_pointer} + 3'd{depth} - {read_pointer};",
    f"    counted = {count} >= 3'd{depth} ? {count} - 3'd{depth} : {count};",
    "    consistent = used == counted;",
    "    for (int entry = 0; entry < 8; entry++) begin",
    f"      live[entry] = entry < {depth} && {count} != 3'd0 &&",
    f"                    (entry >= {read_pointer} ? entry - {read_pointer} : entry + {depth} - {read_pointer}) < {count};",
    "    end",
    "  end",
    "",
    "  // OUTPUTS AND REGISTERS",
    "  always_comb begin",
]
for direction, width, name in ports:
    if direction == "output":
        lines.append(f"    assert (first_{local(name)} == second_{local(name)});")
for name in registers:
    if queue_entry.match(name) or name in apart:
        continue
    lines.append(f"    assert ({inside('u_first', name)} == {inside('u_second', name)});")
lines.append(f"    assert ({write_pointer} < 3'd{depth} && {read_pointer} < 3'd{depth});")
for entry in entries:
    name = f"\\u_queue.entries[{entry}]"
    lines.append(f"    assert ({inside('u_first', name)} == {inside('u_second', name)} || (consistent && !live[{entry}]));")
bucket = "\\u_operation.issue_bucket"
window = "\\u_operation.issue_window"
lines.append(f"    assert (({inside('u_first', bucket)} == {inside('u_second', bucket)} && "
             f"{inside('u_first', window)} == {inside('u_second', window)}) ||")
lines.append(f"            (!{inside('u_first', chr(92) + 'u_issue.read_valid')} && "
             f"!{inside('u_first', chr(92) + 'u_issue.capture_valid')}));")
lines += ["  end", "", "endmodule"]
open(pair, "w").write("\n".join(lines) + "\n")
EOF

# PROOF
# Both copies start from zero and every input is free, so the base case covers the resets too. Induction over two
# cycles then closes the proof.
cat > $out/pair.sby << EOF
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top bank_reset_pair bank_cut.v pair.sv
prep -top bank_reset_pair
setundef -zero -init

[files]
$(cd $out && pwd)/bank_cut.v
$(cd $out && pwd)/pair.sv
EOF
start=$(date +%s)
timeout $limit_s sby -f -d $out/sby $out/pair.sby > $out/sby.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "undecided, sby timed out after $limit_s s"
grep -q 'DONE (PASS, rc=0)' $out/sby.log && grep -q 'successful proof by k-induction' $out/sby.log && [ $status -eq 0 ] && {
  echo "PASS: bank_op_valid_in_reset: successful proof by k-induction after $seconds s"
  echo "prove_bank_reset: PASS ($rtl_dir)"
  exit 0
}
line=$(grep -o 'failed assertion .* at pair.sv:[0-9]*' $out/sby.log | head -1 | sed 's/.*pair.sv://')
failed=""
[ -n "$line" ] && failed=$(sed -n "${line}p" $out/pair.sv | sed 's/^ *assert (//; s/);$//; s/\\//g; s/  */ /g; s/ *$//')
if grep -q 'returned FAIL for basecase' $out/sby.log; then
  step=$(grep -o 'BMC failed!\|Assert failed in .*' $out/sby.log | head -1)
  fail "bank_op_valid_in_reset: the copies differ within two cycles of the start (${failed:-$step}, see $out/sby.log)"
elif grep -q 'returned FAIL for induction' $out/sby.log; then
  fail "bank_op_valid_in_reset: undecided, induction failed at ${failed:-an assertion} (see $out/sby.log)"
fi
fail "bank_op_valid_in_reset: no verdict from sby (exit $status, see $out/sby.log)"
