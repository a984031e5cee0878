#!/bin/sh
# ============================================================================
# equiv.sh
# Proves a layout netlist equal to the RTL
# ============================================================================
# Arguments: work folder, netlist, synthesis stages, then the RTL sources.
set -eu

work=$1
netlist=$2
stages=$3
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
      $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# The checker takes the pads' Liberty cells for boxes, which would stop the
# held test inputs at the pads, so both designs get the logic of the input
# and output pads. The three-state TDO pad is read as value and enable. The
# synthesis stages that guide the search name the pads too, so each gets the
# same models, or no stage can be read.
cp tools/pad_models.v "$work/in/pads.v"
cp tools/pad_tristate.lib "$work/in/pad_tristate.lib"
for stage in "$work"/in/stages/*.v; do
    cat tools/pad_models.v >> "$stage"
done

lib_flags="--lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="$lib_list'$lib', "
done

gatesyn ref --top alnwick_demod $lib_flags \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" \
    > "$work/reference.log" 2>&1

# An x, an undriven net or a full or parallel case in the RTL leaves the
# synthesized value free, so such a golden value may then be any value.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# Scan and test logic is held in functional mode. Several clocks leave the
# pulse rule off, so glitches and crossings are not part of this proof.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/pads.v']
  - ['in/netlist.v', 'in/pads.v']
verilog_design1_top: 'alnwick_demod'
verilog_design2_top: 'alnwick_demod'
liberty_files: [${lib_list}'in/pad_tristate.lib']
three_state: logic
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'smp_clk', 'tck']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['in/stages']
threads: 6
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equiv.log'
JOB

cd "$work"
eqcheck --config job.yaml
