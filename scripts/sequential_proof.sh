#!/bin/sh
# ============================================================================
# sequential_proof.sh
# Sequential miter proof of a changed module against the original
# ============================================================================
# Arguments: work folder, top module, golden RTL folder, candidate RTL
# folder, then the source file names, which both folders hold.
# CANDIDATE_TOP names another top for the candidate, PROOF_SOURCES adds files
# to both designs, and PROOF_BUDGET_S bounds the search in seconds (600).
# Exit 0 when the designs are proved equal, 1 when an output differs, 2 with
# no answer and 3 when a design or the miter cannot be built.
set -eu

work=$1
top=$2
golden_dir=$3
candidate_dir=$4
shift 4

here=$(pwd)
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# A tool that fails ends the proof with exit 3, apart from a found difference
run_yosys() {
    if ! yosys -q -l "$work/$1.log" "$work/$1.ys" > /dev/null 2>&1; then
        echo "proof: $1 failed, see $work/$1.log"
        exit 3
    fi
}

# ----------------------------------------------------------------------------
# SRAM macros as black boxes, from their Liberty
# ----------------------------------------------------------------------------
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
cat > "$work/macros.ys" <<SCRIPT
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
write_verilog -blackboxes $work/macros.v
SCRIPT
run_yosys macros

# ----------------------------------------------------------------------------
# Each design flat, with the SRAMs cut out
# ----------------------------------------------------------------------------
# The SRAM instances leave both designs. Their outputs become inputs that
# both designs share, and their inputs are compared like outputs.
for side in golden candidate; do
    eval dir=\$${side}_dir
    side_top=$top
    if [ $side = candidate ]; then
        side_top=${CANDIDATE_TOP:-$top}
    fi
    sources=""
    for file in ${PROOF_SOURCES:-}; do
        sources="$sources $(realpath "$file")"
    done
    for file in "$@"; do
        sources="$sources $(realpath "$dir/$file")"
    done
    cat > "$work/$side.ys" <<SCRIPT
read_slang --empty-blackboxes $sources $here/scripts/proof_cells.v $work/macros.v --top $side_top
proc
chformal -remove
flatten
expose -evert t:RM_IHPSG13_*
opt_clean
rename $side_top $side
write_rtlil $work/$side.il
SCRIPT
    run_yosys $side
done

# ----------------------------------------------------------------------------
# Miter
# ----------------------------------------------------------------------------
# Test inputs are held low, as in functional mode. Both designs start with
# every register at zero, and every output is compared in every cycle.
cat > "$work/miter.ys" <<SCRIPT
read_rtlil $work/golden.il
read_rtlil $work/candidate.il
miter -equiv -flatten -make_assert golden candidate miter
hierarchy -top miter
SCRIPT
for port in scan_en test_mode; do
    if grep -q "wire input [0-9]* \\\\$port\$" "$work/golden.il"; then
        printf 'delete -port miter/in_%s\nconnect -set in_%s 1%s0\n' "$port" "$port" "'b" >> "$work/miter.ys"
    fi
done
cat >> "$work/miter.ys" <<SCRIPT
memory_map
opt_clean
clk2fflogic
setundef -init -zero
opt -fast
techmap
opt -fast
aigmap
write_aiger -zinit $work/miter.aig
SCRIPT
run_yosys miter

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
budget=${PROOF_BUDGET_S:-600}
cd "$work"
timeout $((budget + 60)) yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $budget" \
    > proof.log 2>&1 || status=$?

if [ $status -eq 0 ] && grep -q "Networks are equivalent" proof.log; then
    echo "proof: $top equal"
    exit 0
fi
if grep -Eq "Networks are NOT EQUIVALENT|was asserted in frame" proof.log; then
    grep -E "NOT EQUIVALENT|asserted in frame" proof.log | head -1
    echo "proof: $top not equal"
    exit 1
fi
echo "proof: $top undecided (exit $status), see $work/proof.log"
exit 2
