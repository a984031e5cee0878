#!/bin/sh
# ============================================================================
# simulate.sh
# Four-state simulation with the kit's cell models
# ============================================================================
set -eu

log=$1
top=$2
shift 2

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_io/verilog/sg13g2_io.v
        $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
        $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"

library=""
for model in $models; do
    library="$library -v $model"
done

# Zero-delay cells, and the SRAM models' functional branch, whose timing
# branch reads nets that only its timing checks would drive.
mkdir -p "$(dirname "$log")"
status=0
poppy sim --threads 4 -nospecify -DFUNCTIONAL --timescale 1ns/1ps --top "$top" \
    $library "$@" > "$log" 2>&1 || status=$?

grep -E '^(FIGURE|chain|macro|output|tdo|bist|reset|scan)' "$log" || true
if [ $status -ne 0 ]; then
    grep -E 'FATAL|ERROR|[Ee]rror' "$log" | head -20 || true
    echo "simulation of $top failed (exit $status), see $log"
fi
exit $status
