#!/bin/bash
set -euo pipefail

[ $# -ge 3 ] || { echo "usage: $0 SYNTH_DIR NETLIST WORK_DIR [scan]" >&2; exit 5; }
synth=$(realpath "$1")
netlist=$(realpath "$2")
work=$(realpath -m "$3")
scan=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
# The level's top and macros, as the Makefile exports them; the block's by default.
top=${HBE_LEVEL:-kingsnake_hbe}
macros=${HBE_MACROS:-fakeram7_256x256 fakeram7_256x32}

for file in "$synth/reference.v" "$synth/reference.v.boxes" "$synth/reference.findings" "$synth/stages/hints.lec" "$netlist"; do
    [ -s "$file" ] || { echo "eqcheck: missing $file" >&2; exit 5; }
done

# eqcheck refuses a path through a link and inputs beside the job, so the job
# runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$synth/stages" "$work/in/stages"
cp "$synth/reference.v.boxes" "$work/in/reference.v.boxes"
cp "$netlist" "$work/in/netlist.v"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for name in SEQ INVBUF SIMPLE AO OA; do
        found=( "$lib_dir"/asap7sc7p5t_${name}_${vt}_SS_nldm_2*.lib* )
        [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || { echo "eqcheck: Liberty $name $vt SS not found" >&2; exit 5; }
        libs+=( "${found[0]}" )
    done
done
macro_libs=()
for macro in $macros; do
    [ -f "$lib_dir/$macro.lib" ] || { echo "eqcheck: Liberty of $macro not found" >&2; exit 5; }
    macro_libs+=( "$lib_dir/$macro.lib" )
done
libs+=( "${macro_libs[@]}" )
liberty=$(printf "'%s', " "${libs[@]}")
liberty=${liberty%, }

# An x, an undriven net or a full_case of the RTL lets the netlist take any value there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$synth/reference.findings"; then
    golden_x=dont_care
    echo "eqcheck: the RTL holds values that are left free, see $synth/reference.findings; golden_x is dont_care"
fi

# A netlist with scan is compared in functional mode, with scan_out taken off both sides. The
# reference reads the RVT and SLVT sequential cells, whose clock gates the RTL instantiates
# (ICGx1_ASAP7_75t_R, and ICGx8DC_ASAP7_75t_SL for the SRAMs).
extra=""
if [ "$scan" = scan ]; then
    gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        --lib "$lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib" \
        $(printf -- '--lib %s ' "${macro_libs[@]}") \
        --remove-port scan_out -o "$work/in/reference.v" $(cat "$synth/sources.txt") 2> "$work/reference.log" \
        || { cat "$work/reference.log" >&2; exit 5; }
    extra="constants: {scan_en: 0}"
    python3 "$here/remove_port.py" "$work/in/netlist.v" scan_out "$top"
else
    cp "$synth/reference.v" "$work/in/reference.v"
fi

awk -v liberty="$liberty" -v golden_x="$golden_x" -v extra="$extra" -v top="$top" '
    { gsub(/@LIBERTY@/, liberty); gsub(/@GOLDEN_X@/, golden_x); gsub(/@TOP@/, top) }
    /@EXTRA@/ { if (extra != "") print extra; next }
    { print }' "$here/job.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
echo "eqcheck: exit $status"
exit $status
