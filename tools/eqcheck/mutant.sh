#!/bin/sh
# ============================================================================
# mutant.sh  eqcheck of a mutated partition against its RTL
# ============================================================================

set -e

name=$1
work=$2
threads=${3:-4}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
root=$(pwd -P)

# ============================================================================
# Mutation
# ============================================================================

# One line of the partition's RTL, as the sign-off draw names it
case $name in
    top-105)
        file=rtl/beam_group/input_config.v
        line=55
        from="beat_first   <= 1'b0;"
        to="beat_first   <= 1'b1;"
        ;;
    *)
        echo "mutant.sh: unknown mutant $name" >&2
        exit 4
        ;;
esac

# ============================================================================
# Sources
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/golden" "$work/mutant" "$work/net" "$work/in"

# Both designs take the line-delay wrapper that ties the macro's idle
# address and data low. The macro ignores them, and the proof would
# otherwise stop at a difference on pins that nothing reads.
for design in golden mutant; do
    mkdir -p "$work/$design/rtl" "$work/$design/constraints"
    cp -r rtl/common rtl/beam_group "$work/$design/rtl/"
    cp constraints/beam_group_func.sdc "$work/$design/constraints/"
    cp tools/eqcheck/mutants/sram_256x64.v "$work/$design/rtl/common/sram_256x64.v"
done

target="$work/mutant/$file"
if [ "$(sed -n "${line}p" "$target" | sed 's/^ *//')" != "$from" ]; then
    echo "mutant.sh: $file:$line is not '$from'" >&2
    exit 4
fi
sed -i "${line}s/$from/$to/" "$target"

# ============================================================================
# Designs
# ============================================================================

libraries=""
for vt in LVT SLVT; do
    for group in SIMPLE INVBUF AO OA SEQ; do
        libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_* | head -n 1)"
    done
done
libraries="$libraries $lib_dir/fakeram_256x64.lib"

lib_words=""
for library in $libraries; do
    lib_words="$lib_words --lib $library"
done

# The mutated partition, synthesized as the flow does it
(cd "$work/mutant" && gatesyn "$root/tools/synth.tcl" beam_group "$work/net" "$threads" "" constraints/beam_group_func.sdc) \
    > "$work/synth.log" 2>&1

mkdir "$work/in"
(cd "$work/golden" && gatesyn ref --top beam_group $lib_words \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" rtl/common/*.v rtl/beam_group/*.v) \
    > "$work/ref.log" 2>&1
cp "$work/net/beam_group.v" "$work/in/net.v"
cp -r "$work/net/stages" "$work/in/stages"

liberty=$(echo $libraries | sed "s/^/'/; s/\$/'/; s/ /', '/g")
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck/mutant.yaml > "$work/job.yaml"

# ============================================================================
# Check
# ============================================================================

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -n 20 eqcheck.out
exit $status
