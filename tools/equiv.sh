#!/bin/bash
# Equivalence of a layout netlist with the RTL: tools/equiv.sh WORK_DIR NETLIST STAGES THREADS RTL_FILES..
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
stages=$3
threads=$4
shift 4
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

# Kit cells that the RTL and the netlist use, and the macros as boxes
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
        libs+=("$platform/asap7sc7p5t_${group}.lib.gz")
    done
done
libs+=("$platform/fakeram7_256x256.lib" "$platform/fakeram7_256x32.lib")

# eqcheck refuses inputs in its working folder and paths through links, so the inputs go one folder below
rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libs[@]}"; do lib_words+=(--lib "$lib"); done
gatesyn ref --top rab "${lib_words[@]}" --remove-port test_so --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" "$@"
python3 scripts/strip_ports.py "$netlist" "$work/in/net.v" test_so
cp -r "$(realpath "$stages")" "$work/in/stages"

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case), any value of the netlist may match it.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
fi

liberty=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$threads|" -e "s|@GOLDEN_X@|$golden_x|" \
    tools/equiv.yaml.in > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
