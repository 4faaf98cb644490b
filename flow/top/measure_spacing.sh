#!/usr/bin/env bash
# Measure the M3 spacing of a routed top DEF in build/top: stream it with the cells' and the tile's
# layouts as the GDS target does, measure every gap over the whole die (scripts/metal_spacing.py)
# and name the nets at each marker (scripts/spacing_nets.py).
#
#   flow/top/measure_spacing.sh build/top/NAME.def OUTDIR
#
# TOP_SPACING_LEFS (comma-separated) and TOP_SPACING_GDS (space-separated) come from
# flow/top/top.mk. Ends with 0 when no gap is under the spacing, 1 when markers were found and their
# nets written to OUTDIR/M3_nets.txt, and 2 when something could not run.
set -uo pipefail
def=$1
out=$2
kit=${FLOW_HOME:-/opt/orfs/flow}
if [ -z "${TOP_SPACING_LEFS:-}" ] || [ -z "${TOP_SPACING_GDS:-}" ]; then
    echo "measure_spacing: ERROR: TOP_SPACING_LEFS or TOP_SPACING_GDS not set"
    exit 2
fi
if [ ! -f "$def" ] || [ "$(dirname "$def")" != build/top ]; then
    echo "measure_spacing: ERROR: $def is not a DEF in build/top (the layer map's LEF paths count from there)"
    exit 2
fi
mkdir -p "$out"
name=$(basename "$def" .def)
lefs=${TOP_SPACING_LEFS//,/ }
python3 "$kit/util/generate_klayout_tech.py" --template "$kit/platforms/asap7/KLayout/asap7.lyt" \
    --output "build/top/$name.lyt" --reference-dir build/top --lef-files $lefs > "$out/stream.log" 2>&1 || {
    echo "measure_spacing: ERROR: layer map not written (see $out/stream.log)"; exit 2; }
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dwln_top -rd in_def="$def" -rd in_files="$TOP_SPACING_GDS" \
    -rd seal_file="" -rd layer_map="" -rd out_file="$out/$name.gds" -rd tech_file="build/top/$name.lyt" \
    -r "$kit/util/def2stream.py" >> "$out/stream.log" 2>&1 || {
    echo "measure_spacing: ERROR: $def not streamed (see $out/stream.log)"; exit 2; }
python3 scripts/metal_spacing.py --gds "$out/$name.gds" --top dwln_top --rule M3=30/0:0.018 --out "$out" --list 0
status=$?
if [ "$status" -eq 1 ]; then
    lef_args=()
    for lef in $lefs; do
        lef_args+=(--lef "$lef")
    done
    python3 scripts/spacing_nets.py --def "$def" "${lef_args[@]}" --layer M3 --markers "$out/M3.txt" \
        --out "$out/M3_nets.txt" || exit 2
fi
exit "$status"
