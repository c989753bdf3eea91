#!/bin/sh
# ============================================================================
# bridge.sh  proof of top 97 and its bad input in ABC
# ============================================================================

# bridge.sh CASE OUT LIMIT, run from the repository root. CASE rule must end
# equal, the bad inputs open, capture and free must end different.
case=$1
out=$2
limit=$3
kit=tests/mutants
work=$out/proofs/top-97-$case
result=$work/result

case $case in
    rule)    defines="";              change=top-97;       expected=equal ;;
    open)    defines="-DEVERY_CYCLE"; change=top-97;       expected=different ;;
    capture) defines="";              change=lost-capture; expected=different ;;
    free)    defines="-DFREE_TIMING";  change=top-97;       expected=different ;;
    *)    echo "bridge.sh: unknown case $case"; exit 1 ;;
esac

rm -rf $work
mkdir -p $work
if ! python3 $kit/bridge_copy.py $work/copy $change > $work/copy.log 2>&1; then
    echo "top-97-$case error, copies not made ($(tail -1 $work/copy.log))" | tee $result
    exit 1
fi

# clk and pclk are free inputs of one global clock, so that their edges
# may fall in any order
cat > $work/miter.ys <<YS
read_verilog -sv -formal $defines $work/copy/*.v $kit/bridge_miter.sv
hierarchy -top bridge_miter
proc
flatten
opt_clean
clk2fflogic
opt -fast
techmap
opt -fast
dffunmap
setundef -undriven -zero
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit $work/miter.aig
YS
if ! yosys -q -l $work/yosys.log -s $work/miter.ys > /dev/null 2>&1; then
    echo "top-97-$case error 0 s, Yosys failed, see $work/yosys.log" | tee $result
    exit 1
fi

start=$(date +%s)
TMPDIR=/tmp timeout $((limit + 120)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; dprove -v -T $limit; write_cex -n $work/cex.txt" \
    > $work/abc.log 2>&1
echo "exit $?" >> $work/abc.log
wall=$(( $(date +%s) - start ))

# Outcome from ABC's own lines; anything else is an error
log=$work/abc.log
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' $log | head -1)
if ! grep -q "^exit 0$" $log; then
    outcome="error ABC stopped ($(tail -1 $log))"
elif [ -n "$frame" ]; then
    outcome="different in frame $frame"
elif grep -q "Networks are NOT EQUIVALENT" $log; then
    outcome="different"
elif grep -qE "Networks are equivalent|Property proved" $log; then
    outcome="equal"
elif grep -qE "UNDECIDED|Resource limit|No output asserted" $log; then
    outcome="undecided"
else
    outcome="error no outcome in $log"
fi
set -- $outcome
word=$1
shift
echo "top-97-$case $word $wall s${*:+, $*}" | tee $result
[ "$word" = "$expected" ] || { echo "top-97-$case: outcome $word, recorded $expected"; exit 1; }
