#!/bin/sh
# ============================================================================
# run.sh  eqcheck of one netlist against the RTL of its level
# ============================================================================

set -e

level=$1
netlist=$2
stages=$3
work=$4
threads=${5:-4}

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ============================================================================
# Level
# ============================================================================

case $level in
    beam_group)
        sources="rtl/common/*.v rtl/beam_group/*.v"
        boxes=""
        macro=fakeram_256x64
        ;;
    bif_top)
        sources="rtl/common/*.v rtl/top/*.v rtl/beam_group/beam_group.v"
        boxes="--blackbox beam_group"
        macro=fakeram_256x128
        ;;
    *)
        echo "run.sh: unknown level $level" >&2
        exit 4
        ;;
esac

libraries=""
for vt in LVT SLVT; do
    for group in SIMPLE INVBUF AO OA SEQ; do
        libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_* | head -n 1)"
    done
done
libraries="$libraries $lib_dir/$macro.lib"

# ============================================================================
# Inputs
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir "$work/in"

lib_words=""
for library in $libraries; do
    lib_words="$lib_words --lib $library"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top $level $boxes $lib_words --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources \
    > "$work/ref.log" 2>&1

# Netlist copy with scan_out turned into an inner wire
perl -0pe "s/(\\bmodule\\s+$level\\s*\\([^;]*?)(\\s*,\\s*scan_out\\b|\\bscan_out\\s*,\\s*)/\$1/;
           s/\\boutput(\\s*\\[[^\\]]*\\])?\\s+scan_out\\s*;/wire\$1 scan_out;/" \
    "$netlist" > "$work/in/net.v"

liberty=$(echo $libraries | sed "s/^/'/; s/\$/'/; s/ /', '/g")
sed -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck/$level.yaml > "$work/job.yaml"

# Stages of the synthesis guide the search, and are left out if missing
if [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
else
    sed -i '/^hints:/d' "$work/job.yaml"
fi

# ============================================================================
# Check
# ============================================================================

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep "Verdict" eqcheck.out || tail -n 20 eqcheck.out
exit $status
