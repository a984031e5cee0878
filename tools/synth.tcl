# ============================================================================
# synth.tcl
# Chip synthesis for the slow corner
# ============================================================================
# Arguments: output folder, constraint file, then the RTL sources.

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count 6

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Pads would otherwise serve as buffers. Flops are held to sg13g2_dfrbpq_1,
# the one flop that the scan swap replaces, and scan cells and latches are
# left for the scan steps.
set_dont_use {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Design rules and registers
# ----------------------------------------------------------------------------
# Registers keep their names and are neither joined nor dropped when they are
# constant or equal, so the sign-off RTL check can pair every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# For the cell counts by unit, a second run groups the cells into their
# modules, with logic still optimised across the borders. Its netlist names
# hierarchical pins that the constraints don't use, so only the counts of that
# run are kept.
set grouped [expr {[info exists ::env(SYNTH_GROUPED)] && $::env(SYNTH_GROUPED)}]
if {$grouped} {
    set_keep_hierarchy -all -across
}

read_rtl -top alnwick_demod $sources

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir [file dirname $sdc_file] $sdc_file

# Under one period for every clock the ports get a fifth of it at each end,
# which the pads alone use up (TDO, launched on the falling edge, has half of
# that). Port paths are left to the layout, which times them against their
# real budgets in each mode, so that they don't set the period here.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Every domain is built for the core period, because capture mode runs the
# sample and host domains from the core clock.
if {$grouped} {
    synthesize -period 8.695
    write_netlist -flat -paths $out_dir/grouped.v
    exit
}

synthesize -period 8.695 -stages $out_dir/stages

report_results              > $out_dir/results.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 4 > $out_dir/paths.txt

write_netlist -flat $out_dir/alnwick_demod.v
write_register_record -flat $out_dir/registers.tsv
