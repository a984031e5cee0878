# ============================================================================
# flow_broken.tcl
# Broken design that the flow checks must fail
# ============================================================================
# Sourced by flow/check.tcl after the constraints are read. Each block below
# breaks one of the four things that the checks hold.

set block [ord::get_db_block]

# A constraint that matches nothing
set_false_path -to [get_pins u_core.no_such_register/D]

# An unconstrained endpoint: irq loses its bound
unset_path_exceptions -to [get_ports irq]

# An illegal macro: the first transform buffer is moved onto the second
set ping [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match *u_ram_ping.u_macro [$inst getName]] ? $inst : [continue]}
}]] 0]
set pong [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match *u_ram_pong.u_macro [$inst getName]] ? $inst : [continue]}
}]] 0]
$ping setPlacementStatus PLACED
$ping setLocation {*}[$pong getLocation]

# An unconnected supply: one cell's VDD pin leaves its net
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
