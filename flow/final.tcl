# ============================================================================
# final.tcl
# Filler cells, final views and the scan chain listing
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/eco/$top.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------------
# Plain fill only. The kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# Metal1 to TopMetal2 are filled over the whole die inside the seal ring,
# by the rules of settings.tcl, which are written out in the fill command's
# own format. Activ and GatPoly get no fill.
file mkdir $flow_dir/final
set rules [open $flow_dir/final/fill_rules.json w]
set layers {}
foreach {layer values} $metal_fill {
    lassign $values number widths heights to_fill to_other
    lappend layers [format {"%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": 0,
        "non-opc": {"datatype": %d, "width": [%s], "height": [%s],
        "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer $number $layer $fill_datatype [join $widths ", "] [join $heights ", "] $to_fill $to_other]
}
puts $rules "{\"layers\": {[join $layers ",\n"]}}"
close $rules

set dbu  [$block getDefUnits]
set die  [$block getDieArea]
set fill_area [list $seal_margin $seal_margin \
    [expr {double([$die xMax]) / $dbu - $seal_margin}] [expr {double([$die yMax]) / $dbu - $seal_margin}]]
density_fill -rules $flow_dir/final/fill_rules.json -area $fill_area

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan-in pad through scan data pins and
# lockup latches to its tail buffer, across the buffers and inverter pairs
# that repair put on the way. The search goes breadth first, since a scan
# net can be part of a functional buffer tree. The listing has the form of
# the stitch's own, lockup latches among the flops.
proc next_stage {net} {
    set todo [list [list $net 0]]
    set seen {}
    while {[llength $todo]} {
        lassign [lindex $todo 0] net parity
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            set pin  [[$term getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])
                || ($pin eq "A" && [string match *scan_tail*.u_cell [$inst getName]])} {
                return [list $inst $parity]
            }
        }
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            if {[$term isOutputSignal] || [[$term getMTerm] getName] ne "A"
                || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                continue
            }
            set flip [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend todo [list [$out getNet] $flip]
                }
            }
        }
    }
    return ""
}

set listing [open $flow_dir/final/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net   [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
    set order {}
    set flops 0
    set ended 0
    while {1} {
        lassign [next_stage $net] inst parity
        if {$inst eq ""} {
            break
        }
        if {$parity} {
            error "scan chain $chain reaches [$inst getName] inverted"
        }
        if {[string match *scan_tail* [$inst getName]]} {
            set ended 1
            break
        }
        lappend order [$inst getName]
        if {![string match scan_lockup_* [$inst getName]]} {
            incr flops
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        error "scan chain $chain ends after $flops flops without reaching its tail buffer"
    }
    puts $listing "chain $chain in smp_data\[$chain\] out host_data\[$chain\] length $flops"
    foreach name $order {
        puts $listing "  $name"
    }
}
close $listing

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/final/$top.odb
write_def $flow_dir/final/$top.def
write_verilog -remove_cells $filler_cells $flow_dir/final/$top.v
