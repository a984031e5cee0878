# ============================================================================
# final.tcl
# Filler cells, metal fill and final views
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
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/final/$top.odb
write_def $flow_dir/final/$top.def
write_verilog -remove_cells $filler_cells $flow_dir/final/$top.v
