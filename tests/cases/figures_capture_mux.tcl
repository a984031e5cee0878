# ============================================================================
# figures_capture_mux.tcl
# Cuts the test input of the sample clock multiplexer
# ============================================================================

# In capture mode the sample registers then see no clock at all.
set block [ord::get_db_block]
set cut   0
foreach inst [$block getInsts] {
    if {[string match *u_smp_clk_mux* [$inst getName]]
        && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
        [$inst findITerm A1] disconnect
        incr cut
    }
}
puts "figures_capture_mux: $cut test clock inputs cut"
