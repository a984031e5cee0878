# ============================================================================
# synth_module.tcl
# Synthesis of one module for a module proof
# ============================================================================
# Arguments: output folder, top module, then the RTL sources.

lassign $argv out_dir top
set sources [lrange $argv 2 end]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cells and registers
# ----------------------------------------------------------------------------
# The register rules are those of the chip synthesis, so that registers keep
# their names and polarity for the checker to pair.

set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
read_rtl -top $top $sources

synthesize -period 8.695 -stages $out_dir/stages
write_netlist -flat $out_dir/netlist.v
