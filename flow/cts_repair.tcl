# ============================================================================
# cts_repair.tcl
# Setup and hold repair behind the clock tree
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/rescan/$top.odb

# Port budgets follow the tree once it is built, so the constraints are read
# with the flag set.
set ::clock_tree_built 1
set timing_modes $all_modes
source flow/corners.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan links from the host clock divider
# ----------------------------------------------------------------------------
# The divider is clocked from a trunk spur about 1.5 ns ahead of the core
# leaves, and its outputs carry hclk to its buffer, so hold repair leaves
# their nets alone: the link to the next flop of its chain missed shift hold
# by 0.9 ns. The scan loads get a buffer and a net of their own, on which
# the repair can add delay.
set block       [ord::get_db_block]
set link_buffer sg13g2_buf_1
foreach inst [$block getInsts] {
    if {![string match u_core.hclk_count* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        set load [$term getInst]
        set pin  [[$term getMTerm] getName]
        if {[string match u_core.hclk_count* [$load getName]]} {
            continue
        }
        if {$pin eq "SCD" || [string match scan_lockup_* [$load getName]] || [string match *scan_tail* [$load getName]]} {
            lappend loads "[$load getName]/$pin"
        }
    }
    if {[llength $loads]} {
        insert_buffer -buffer_cell $link_buffer -load_pins $loads \
            -buffer_name divider_scan_link -net_name divider_scan_link_net
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design rules and setup
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
repair_hold $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $flow_dir/cts_repair
source flow/report.tcl
report_stage $flow_dir/cts_repair
report_clock_tree $flow_dir/cts_repair func_slow

report_clock_latency -digits 3 > $flow_dir/cts_repair/latency.txt
report_clock_skew -digits 3 > $flow_dir/cts_repair/skew.txt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/cts_repair/$top.odb
write_def $flow_dir/cts_repair/$top.def
