#!/bin/sh
# ============================================================================
# prove.sh  full-scale flag proof of one reg_block copy
# ============================================================================

# prove.sh CASE SOURCES OUT, run from the repository root
name=$1
sources=$2
out=$3
kit=$(dirname "$0")
work=$out/$name
result=$work/result
depth=8
limit=40

set -- $(awk -v name="$name" '!/^#/ && $1 == name' $kit/cases.txt)
[ $# -eq 4 ] || { echo "prove.sh: $name is not listed in $kit/cases.txt"; exit 1; }
set=$2
expected=$3
assertions=$4

[ -n "$out" ] || { echo "prove.sh: no work folder given"; exit 1; }
rm -rf $work
mkdir -p $work
start=$(date +%s%N)

finish() {
    wall=$(( ($(date +%s%N) - start) / 100000000 ))
    line="$name $1 $((wall / 10)).$((wall % 10)) s${2:+, $2}"
    if [ "$1" = "$expected" ] && { [ "$1" = proved ] || echo ",$assertions," | grep -q ",$3,"; }; then
        echo "as expected      $line" | tee $result
        exit 0
    fi
    echo "NOT AS EXPECTED  $line, expected $expected" | tee $result
    exit 1
}

for tool in yosys yosys-smtbmc z3 python3 patch; do
    command -v $tool > /dev/null || finish error "$tool is not installed"
done

# ============================================================================
# Sources
# ============================================================================

for file in $sources/rtl/top/reg_block.v $sources/rtl/common/clock_gate.v tests/reset/clock_gate_cell.v \
            $kit/flag_rule.sv $kit/flag_top.sv; do
    [ -f $file ] || finish error "no $file"
done
cp $sources/rtl/top/reg_block.v $work/reg_block.v
if [ $set = open ]; then
    patch -s -d $work < $kit/$name.patch > $work/patch.log 2>&1 || finish error "$kit/$name.patch does not apply"
fi

# ============================================================================
# Model
# ============================================================================

# clk2fflogic makes every flip-flop and the clock gate latches logic of the
# solver's own step, so the gated registers load only where their gate opens.
cat > $work/flag.ys <<YS
read_slang -j 2 --top reg_block $work/reg_block.v $sources/rtl/common/clock_gate.v tests/reset/clock_gate_cell.v \
    $kit/flag_rule.sv
read_verilog -formal $kit/flag_top.sv
hierarchy -check -top flag_top
proc
flatten
opt_clean
clk2fflogic
opt -fast
check -assert
stat
write_smt2 -wires $work/flag.smt2
YS
if ! YOSYS_MAX_THREADS=2 yosys -m slang -q -l $work/yosys.log -s $work/flag.ys > /dev/null 2>&1; then
    finish error "Yosys failed, see $work/yosys.log"
fi
count=$(awk '$2 == "$assert" { print $1 }' $work/yosys.log | tail -1)
[ "$count" = 5 ] || finish error "the model holds ${count:-no} assertions of 5"

# ============================================================================
# Base case and induction
# ============================================================================

timeout $limit yosys-smtbmc --noprogress -s z3 -t $depth --dump-vcd $work/trace.vcd $work/flag.smt2 \
    > $work/base.log 2>&1
echo "exit $?" >> $work/base.log
base=$(sed -n 's/.*Checking assertions in step \([0-9]*\)\.\..*/\1/p' $work/base.log | tail -1)

if grep -q "BMC failed" $work/base.log && grep -q "Status: FAILED" $work/base.log; then
    failed=$(sed -n 's/.*Assert failed in flag_top: dut\.rule\.\([a-z_]*\).*/\1/p' $work/base.log | head -1)
    detail=$(python3 $kit/trace.py $work/trace.vcd 2>&1) || finish error "$detail"
    finish failed "step $base, $failed: $detail" "$failed"
elif grep -q "^exit 124$" $work/base.log; then
    finish undecided "base case stopped at $limit s in step ${base:-0}"
elif ! grep -q "^exit 0$" $work/base.log || ! grep -q "Status: PASSED" $work/base.log; then
    finish error "yosys-smtbmc stopped in the base case ($(tail -2 $work/base.log | head -1))"
fi

timeout $limit yosys-smtbmc --noprogress -s z3 -i -t $depth $work/flag.smt2 > $work/induction.log 2>&1
echo "exit $?" >> $work/induction.log
top=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $work/induction.log | head -1)
last=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $work/induction.log | tail -1)

if grep -q "^exit 124$" $work/induction.log; then
    finish undecided "induction stopped at $limit s in step ${last:-$depth}"
elif grep -q "Status: FAILED" $work/induction.log; then
    finish undecided "induction failed to $depth steps"
elif ! grep -q "^exit 0$" $work/induction.log || ! grep -q "Temporal induction successful" $work/induction.log; then
    finish error "yosys-smtbmc stopped in the induction ($(tail -2 $work/induction.log | head -1))"
elif [ $((base + 1)) -lt $((top - last + 1)) ]; then
    finish undecided "base case of $((base + 1)) steps is shorter than the induction of $((top - last + 1))"
fi
finish proved "induction of $((top - last + 1)) steps, base case of $((base + 1)) steps"
