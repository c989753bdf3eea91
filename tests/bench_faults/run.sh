#!/bin/sh
# ============================================================================
# run.sh  one bad input of a bench, which must fail
# ============================================================================

# run.sh NAME OUT, run from the repository root
name=$1
out=$2
kit=tests/bench_faults
work=$out/$name
result=$work/result

line=$(awk -v name="$name" '!/^#/ && $1 == name' $kit/cases.txt)
[ -n "$line" ] || { echo "run.sh: $name is not listed in $kit/cases.txt"; exit 1; }
patch_file=$(echo "$line" | awk '{ print $2 }')
target=$(echo "$line" | awk '{ print $3 }')
bench=$(echo "$line" | awk '{ print $4 }')
run=$(echo "$line" | awk '{ print $5 }')
text=$(echo "$line" | awk '{ $1 = $2 = $3 = $4 = $5 = ""; sub(/^ +/, ""); print }')
top=$(basename "$bench" .sv)
plusargs=$(echo "$run" | sed 's/^/+/; s/,/ +/g')

rm -rf $work
mkdir -p $work
[ -f "$bench" ] || { echo "$name error, bench $bench does not exist" | tee $result; exit 1; }
[ -n "$text" ] || { echo "$name error, no error text in $kit/cases.txt" | tee $result; exit 1; }
cp -r rtl $work/rtl

# Bad copy
if ! patch --no-backup-if-mismatch -s $work/rtl/$target $kit/$patch_file > $work/patch.log 2>&1; then
    echo "$name error, $patch_file does not apply to $target" | tee $result
    exit 1
fi

# Bench build as the sign-off command makes it, with the cell and SRAM models
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/bif_top.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $work/obj --binary --top-module $top -o bench \
        tests/reset/clock_gate_cell.v tb/models/sram_model.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
        $files $bench -j 2 > $work/build.log 2>&1; then
    echo "$name error, the bench did not build, see $work/build.log" | tee $result
    exit 1
fi

# The run must fail with the listed error
$work/obj/bench $plusargs +period_ns=0.941 > $work/run.log 2>&1
status=$?
first=$(grep -m 1 "^ERROR" $work/run.log)
if [ $status -ne 0 ] && grep -q "^BENCH FAIL" $work/run.log && grep "^ERROR" $work/run.log | grep -q -F "$text"; then
    echo "$name failed as it must, $run: $(grep "^ERROR" $work/run.log | grep -m 1 -F "$text")" | tee $result
    exit 0
fi
echo "$name NOT CAUGHT, $run exit $status, first error: ${first:-none}" | tee $result
exit 1
