#!/bin/sh
# ============================================================================
# prove.sh  one mutant proof in Yosys, ABC or yosys-smtbmc
# ============================================================================

# prove.sh NAME OUT LIMIT, run from the repository root
name=$1
out=$2
limit=$3
kit=tests/mutants
formal=$out/formal
work=$out/proofs/$name
result=$work/result

set -- $(awk -v name="$name" '$1 == name' $kit/proofs.txt)
[ $# -eq 8 ] || { echo "prove.sh: $name is not listed in $kit/proofs.txt"; exit 1; }
miter=$4
defines=$5
engine=$6
depth=$7

rm -rf $work
mkdir -p $work

# Miter sources
case $miter in
    miter)       files="$formal/gold/*.v $formal/gate/*.v" ;;
    gain_miter)  files="$formal/gold/beat_control.v $formal/gold/gain_former.v $formal/gate/gain_former.v" ;;
    seam_miter)  files="$formal/gold/beat_control.v $formal/gold/seam_blend.v $formal/gold/seam_lane.v
                        $formal/gate/seam_blend.v $formal/gate/seam_lane.v" ;;
    delay_miter) files="$formal/gold/beat_control.v $formal/gold/line_delay.v $formal/gate/beat_control.v
                        $formal/gate/line_delay.v" ;;
    seq_gap)     files="$formal/sequencer/sweep_sequencer.v" ;;
    *)           echo "prove.sh: unknown miter $miter"; exit 1 ;;
esac
flags=""
[ "$defines" = - ] || for define in $(echo $defines | tr , ' '); do flags="$flags -D$define"; done

# Netlist from all zeros, SMT-LIBv2 with the SRAM words left free for
# yosys-smtbmc, AIGER for ABC
if [ $engine = kind ]; then
    cat > $work/miter.ys <<YS
read_verilog -sv -formal -I$kit $flags -DASSERT_BAD $(echo $files) $kit/$miter.sv
hierarchy -top $miter
proc
flatten
memory -nomap
opt -fast
async2sync
dffunmap
setundef -undriven -zero
setundef -init -zero
stat
write_smt2 -wires $work/miter.smt2
YS
else
    cat > $work/miter.ys <<YS
read_verilog -sv -formal -I$kit $flags $(echo $files) $kit/$miter.sv
hierarchy -top $miter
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
fi
if ! yosys -q -l $work/yosys.log -s $work/miter.ys > /dev/null 2>&1; then
    echo "$name error 0 s, Yosys failed, see $work/yosys.log" | tee $result
    exit 0
fi

# ABC run into LOG, stopped hard past the engine's own limit
abc() {
    TMPDIR=/tmp timeout $((limit + 120)) yosys-abc -c "read_aiger $work/miter.aig; strash; print_stats; $2" \
        > $work/$1 2>&1
    echo "exit $?" >> $work/$1
}

# yosys-smtbmc run into LOG with z3, which runs on one thread
smt() {
    timeout $limit yosys-smtbmc --noprogress -s z3 $2 -t $depth $work/miter.smt2 > $work/$1 2>&1
    echo "exit $?" >> $work/$1
}

start=$(date +%s)
case $engine in
    dprove)    abc abc.log "dprove -v -T $limit; write_cex -n $work/cex.txt" ;;
    pdr)       abc abc.log "pdr -v -T $limit; write_cex -n $work/cex.txt" ;;
    bmc)       abc abc.log "bmc3 -v -F $depth -T $limit; write_cex -n $work/cex.txt" ;;
    induction) abc ind.log "ind -v -F 30 -T $limit"
               abc abc.log "bmc3 -v -F $depth -T $limit; write_cex -n $work/cex.txt" ;;
    kind)      smt base.log
               grep -q "Status: PASSED" $work/base.log && smt ind.log -i ;;
    *)         echo "prove.sh: unknown engine $engine"; exit 1 ;;
esac
wall=$(( $(date +%s) - start ))

# Outcome from the engine's own lines; anything else is an error
log=$work/abc.log
[ $engine = kind ] && log=$work/base.log
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' $log | head -1)
if [ $engine = kind ]; then
    base=$(sed -n 's/.*Checking assertions in step \([0-9]*\)\.\..*/\1/p' $log | tail -1)
    top=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $work/ind.log 2>/dev/null | head -1)
    last=$(sed -n 's/.*Trying induction in step \([0-9]*\)\.\..*/\1/p' $work/ind.log 2>/dev/null | tail -1)
    if grep -q "BMC failed" $log && grep -q "Status: FAILED" $log; then
        outcome="different in frame $base"
    elif grep -q "^exit 124$" $log; then
        outcome="undecided base case stopped at $limit s in cycle ${base:-0}"
    elif ! grep -q "^exit 0$" $log || ! grep -q "Status: PASSED" $log; then
        outcome="error yosys-smtbmc stopped in the base case ($(tail -1 $log))"
    elif grep -q "^exit 124$" $work/ind.log; then
        outcome="undecided induction stopped at $limit s in step ${last:-$depth}"
    elif grep -q "Status: FAILED" $work/ind.log; then
        outcome="undecided induction failed to $depth steps"
    elif ! grep -q "^exit 0$" $work/ind.log || ! grep -q "Temporal induction successful" $work/ind.log; then
        outcome="error yosys-smtbmc stopped in the induction ($(tail -1 $work/ind.log))"
    elif [ $((base + 1)) -lt $((top - last)) ]; then
        outcome="undecided base case checked to $((base + 1)) of $((top - last)) cycles"
    else
        outcome="equal induction of $((top - last)) steps, base case of $((base + 1)) cycles"
    fi
elif ! grep -q "^exit 0$" $log; then
    outcome="error ABC stopped ($(tail -1 $log))"
elif [ -n "$frame" ]; then
    outcome="different in frame $frame"
elif grep -q "Networks are NOT EQUIVALENT" $log; then
    outcome="different"
elif [ $engine = induction ]; then
    steps=$(sed -n 's/^Completed \([0-9]*\) iterations.*/\1/p' $work/ind.log | tail -1)
    base=$(sed -n 's/^No output asserted in \([0-9]*\) frames\..*/\1/p' $log | tail -1)
    if ! grep -q "^exit 0$" $work/ind.log; then
        outcome="error ABC stopped in the induction ($(tail -1 $work/ind.log))"
    elif ! grep -q "Networks are equivalent" $work/ind.log; then
        outcome="undecided induction after ${steps:-no} steps"
    elif [ -z "$base" ] || [ "$base" -lt "$steps" ]; then
        outcome="undecided base case checked to ${base:-no} of $steps cycles"
    else
        outcome="equal induction of $steps steps, base case of $base cycles"
    fi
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
echo "$name $word $wall s${*:+, $*}" | tee $result
