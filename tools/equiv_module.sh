#!/bin/sh
# ============================================================================
# equiv_module.sh
# Proves one changed RTL module equal to the original
# ============================================================================
# Arguments: work folder, top module, golden RTL folder, candidate RTL folder,
# then the source file names, which both folders hold. PROOF_BUDGET_S sets
# the checker's time limit in seconds (900).
set -eu

work=$1
top=$2
golden_dir=$3
candidate_dir=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

lib_flags=""
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
golden_dir=$(realpath "$golden_dir")
candidate_dir=$(realpath "$candidate_dir")
here=$(pwd)

golden_sources=""
candidate_sources=""
for file in "$@"; do
    golden_sources="$golden_sources $golden_dir/$file"
    candidate_sources="$candidate_sources $candidate_dir/$file"
done

# Golden: the original RTL as word-level cells, nothing optimised
gatesyn ref --top "$top" $lib_flags \
    --findings "$work/in/findings.txt" -o "$work/in/golden.v" $golden_sources \
    > "$work/golden.log" 2>&1

# Candidate: the changed RTL, synthesized with the chip's register rules
gatesyn "$here/tools/synth_module.tcl" "$work/in" "$top" $candidate_sources \
    > "$work/candidate.log" 2>&1

# The checker takes an x of the golden as any value only where the findings
# name one, as in the chip proof.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Test inputs are held low, as in functional mode.
held=""
for port in scan_en test_mode; do
    if grep -Eq "^[[:space:]]*input[[:space:]]+$port;" "$work/in/golden.v"; then
        held="$held${held:+, }$port: 0"
    fi
done
constants=""
if [ -n "$held" ]; then
    constants="constants: {$held}"
fi

# Both designs start from the same reset, held for two clock cycles, and are
# compared at every output in every cycle after it.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/netlist.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
$constants
hints: ['in/stages']
threads: 4
budget_wall_s: ${PROOF_BUDGET_S:-900}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 || status=$?
status=${status:-0}
grep -E 'Verdict|Found difference for PO' run.log || true
exit "$status"
