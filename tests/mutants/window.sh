#!/bin/sh
# ============================================================================
# window.sh  proof of top 109 and its bad input in ABC
# ============================================================================

# window.sh CASE OUT LIMIT, run from the repository root after the formal
# copies are made. CASE rule must end equal, CASE open must end different.
case=$1
out=$2
limit=$3
kit=tests/mutants
formal=$out/formal
work=$out/proofs/top-109-$case
result=$work/result

case $case in
    rule) defines="-DMUTANT_TOP_109";             expected=equal ;;
    open) defines="-DMUTANT_TOP_109 -DOPEN_RESET"; expected=different ;;
    *)    echo "window.sh: unknown case $case"; exit 1 ;;
esac

rm -rf $work
mkdir -p $work/gate
[ -f $formal/gate/beat_control.v ] || { echo "top-109-$case error, no formal copies in $formal" | tee $result; exit 1; }

# Mutant copy: window_valid loses its reset
cp $formal/gate/*.v $work/gate/
old="            window_valid <= 1'b0;"
if [ "$(grep -c -x -F "$old" $work/gate/beat_control.v)" != 1 ]; then
    echo "top-109-$case error, the reset of window_valid is not found once" | tee $result
    exit 1
fi
awk -v old="$old" '$0 == old {
        print "`ifdef MUTANT_TOP_109"
        print "            window_valid <= beat_valid;"
        print "`else"
        print
        print "`endif"
        next
    } { print }' $formal/gate/beat_control.v > $work/gate/beat_control.v
diff $formal/gate/beat_control.v $work/gate/beat_control.v > $work/mutant.diff

cat > $work/miter.ys <<YS
read_verilog -sv -formal $defines $formal/gold/*.v $work/gate/*.v $kit/window_miter.sv
hierarchy -top window_miter
proc
flatten
memory_map
opt -fast
async2sync
dffunmap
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
    echo "top-109-$case error 0 s, Yosys failed, see $work/yosys.log" | tee $result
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
echo "top-109-$case $word $wall s${*:+, $*}" | tee $result
[ "$word" = "$expected" ] || { echo "top-109-$case: outcome $word, recorded $expected"; exit 1; }
