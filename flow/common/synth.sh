#!/usr/bin/env bash
# Synthesis through OpenROAD-flow-scripts
set -euo pipefail

config=$1
build=$2
name=$3
shift 3
root=$(pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=$root/$build/orfs

# Keep the platform's list and add DFFHQx4, which has no scan twin. The platform
# assigns DONT_USE_CELLS with '=', so only make's command line can extend it.
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

# Start clean, as the caller has already decided that the sources changed
echo "synth: $name from $config"
rm -rf "$work"
mkdir -p "$build"
make -C "$flow_home" \
    DESIGN_CONFIG="$root/$config" \
    WORK_HOME="$work" \
    DONT_USE_CELLS="$dont_use" \
    "$@" \
    "$work/results/asap7/$name/base/1_2_yosys.v"

# Collect the netlist and its statistics
cp "$work/results/asap7/$name/base/1_2_yosys.v" "$build/synth.v"
cp "$work/reports/asap7/$name/base/synth_stat.txt" "$build/synth_stat.txt"
echo "synth: netlist in $build/synth.v"

# Count cells by kind, from the flattened totals where the netlist keeps its hierarchy
awk '
    /=== design hierarchy ===/ { cells = 0; slvt = 0; flops = 0 }
    $3 ~ /_ASAP7_75t_/ { cells += $1; if ($3 ~ /_SL$/) slvt += $1; if ($3 ~ /^(DFF|SDF)/) flops += $1 }
    END {
        printf "synth: %d cells, %d flops, %d SLVT (%.1f%%)\n", cells, flops, slvt, cells ? 100 * slvt / cells : 0
    }' "$build/synth_stat.txt"
