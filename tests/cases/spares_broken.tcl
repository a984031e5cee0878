# ============================================================================
# spares_broken.tcl
# Moves one spare and puts another into use
# ============================================================================
# Sourced by the spare report after it reads the database. The first spare
# NAND2 moves one row up, and the first spare inverter drives the input of
# the second in place of its tie net.

set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
    expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]]

set nand [$block findInst [lindex [lsearch -all -inline $names spare_*_nand2_0] 0]]
lassign [$nand getLocation] x y
$nand setPlacementStatus PLACED
$nand setLocation $x [expr {$y + 3780}]

set driver [$block findInst [lindex [lsearch -all -inline $names spare_*_inv_0] 0]]
set load   [$block findInst [regsub {_0$} [$driver getName] _1]]
set net    [odb::dbNet_create $block spare_case_net]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
