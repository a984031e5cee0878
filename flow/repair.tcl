# ============================================================================
# repair.tcl
# Design-rule and setup repair after placement
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/spares/$top.odb
set timing_modes $all_modes
source flow/timing.tcl

estimate_parasitics -placement

# The read registers keep the places at the macro pins that the stitch
# legalized, or the setup repair may move them off along late paths.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    [$load getInst] setPlacementStatus FIRM
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $flow_dir/repair
source flow/report.tcl
report_stage $flow_dir/repair

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/repair/$top.odb
write_def $flow_dir/repair/$top.def
