# ============================================================================
# handoff_spef.tcl
# Parasitics of the final layout at the three RC corners
# ============================================================================

# Run in OpenROAD on the final DEF. The router's own extractor keeps no
# coupling capacitance on this layout, because the 32 port nets end on the
# pads' bond pins, and its mode for timing put 0.23 ns more on the host clock
# tree at the slow corner than sign-off's extraction (R17).
source flow/settings.tcl
source flow/handoff_stage.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach name {
    sg13g2_tech sg13g2_stdcell sg13g2_io
    RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
} {
    read_lef [lindex [glob $platform/lef/$name.lef $kit/*/lef/$name.lef] 0]
}
read_def $handoff_db.def

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------
# The flow platform's technology LEF gives the vias a tenth of the kit's
# resistance. The kit's own values are set in this session, as sign-off
# extracts with them.
set tech_lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set cut   0
while {[gets $tech_lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        set cut 0
    }
}
close $tech_lef

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rules for OpenRCX from its reference extractor hold one model,
# the nominal one. RC max and RC min scale its capacitance by 1.12 and 0.88,
# as the sign-off command does for the slow and fast corners, and keep its
# resistance. The scale is written as the SPEF's capacitance unit.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules

set nominal $::env(SPEF_NOM)
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} {max 1.12 min 0.88} {
    set scaled $text
    if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled]} {
        error "$nominal has no capacitance unit of 1 PF to scale"
    }
    set file [open $::env(SPEF_[string toupper $corner]) w]
    puts -nonewline $file $scaled
    close $file
}
