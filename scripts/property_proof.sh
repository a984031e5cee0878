#!/bin/sh
# ============================================================================
# property_proof.sh
# Proof that a flag inside a design never rises
# ============================================================================
# Arguments: work folder, top module, RTL folder, the flag's name in the
# flattened design (a one-bit net, such as u_maxima.out_of_protocol), then
# the source file names, which the folder holds. PROOF_SOURCES adds files and
# PROOF_BUDGET_S bounds the search in seconds (600).
# Exit 0 when the flag is proved to stay low from every register at zero,
# 1 when a trace raises it, 2 with no answer and 3 when the design cannot be
# built or has no such flag.
set -eu

work=$1
top=$2
rtl_dir=$3
flag=$4
shift 4

here=$(pwd)
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

run_yosys() {
    if ! yosys -q -l "$work/$1.log" "$work/$1.ys" > /dev/null 2>&1; then
        echo "property: $1 failed, see $work/$1.log"
        exit 3
    fi
}

# SRAM macros as black boxes, from their Liberty
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cat > "$work/macros.ys" <<SCRIPT
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
write_verilog -blackboxes $work/macros.v
SCRIPT
run_yosys macros

sources=""
for file in ${PROOF_SOURCES:-}; do
    sources="$sources $(realpath "$file")"
done
for file in "$@"; do
    sources="$sources $(realpath "$rtl_dir/$file")"
done

# The design flat, the SRAMs cut out (their outputs become free inputs), and
# the flag as the only output. Test inputs are held low, as in functional
# mode, and every register starts at zero.
cat > "$work/design.ys" <<SCRIPT
read_slang --empty-blackboxes $sources $here/scripts/proof_cells.v $work/macros.v --top $top
proc
chformal -remove
flatten
expose -evert t:RM_IHPSG13_*
delete -output o:*
expose w:$flag
opt_clean
SCRIPT
cat >> "$work/design.ys" <<SCRIPT
write_rtlil $work/design.il
SCRIPT
run_yosys design

cat > "$work/property.ys" <<SCRIPT
read_rtlil $work/design.il
hierarchy -top $top
SCRIPT
for port in scan_en test_mode; do
    if grep -q "wire input [0-9]* \\\\$port\$" "$work/design.il"; then
        printf 'delete -port %s/%s\nconnect -set %s 1%s0\n' "$top" "$port" "$port" "'b" >> "$work/property.ys"
    fi
done
cat >> "$work/property.ys" <<SCRIPT
memory_map
opt_clean
clk2fflogic
setundef -init -zero
opt -fast
techmap
opt -fast
aigmap
write_aiger -zinit -map $work/property.map $work/property.aig
SCRIPT
run_yosys property

# The flag must be the one output, a single bit
outputs=$(grep -c '^output ' "$work/property.map" || true)
if [ "$outputs" -ne 1 ] || ! grep -q "^output 0 0 $flag\$" "$work/property.map"; then
    echo "property: $top has no one-bit flag $flag as its only output, see $work/property.map"
    exit 3
fi

status=0
budget=${PROOF_BUDGET_S:-600}
cd "$work"
timeout $((budget + 60)) yosys-abc -c "read_aiger property.aig; print_stats; pdr -v -T $budget" \
    > proof.log 2>&1 || status=$?

if [ $status -eq 0 ] && grep -q "^Property proved" proof.log; then
    echo "property: $flag stays low in $top"
    exit 0
fi
if grep -q "was asserted in frame" proof.log; then
    grep "was asserted in frame" proof.log | head -1
    echo "property: $flag rises in $top"
    exit 1
fi
echo "property: $flag undecided in $top (exit $status), see $work/proof.log"
exit 2
