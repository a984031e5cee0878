# ============================================================================
# floorplan.tcl
# Die, core, rows, tracks and the pad ring
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The scan tail buffers, whose inputs are tied low until the chains are
# stitched, and the clock cells that the constraints name must survive the
# buffer removal of timing-driven placement.
foreach inst [$block getInsts] {
    if {[string match *scan_tail*.u_cell [$inst getName]]
        || [string match *.u_hclk_buf.u_cell [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Core size from utilization
# ----------------------------------------------------------------------------
# Cells are counted as they will be after the scan swap and grown by what the
# clock tree, repairs and hold cells add, so that the routed design, macros
# included, fills the core to the target.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set db          [ord::get_db]
set scan_growth [expr {[master_area [$db findMaster $scan_flop]] - [master_area [$db findMaster $plain_flop]]}]
set cell_area   0.0
set macro_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -glob [$master getType] {
        CORE*   { set cell_area [expr {$cell_area + [master_area $master]}] }
        BLOCK*  { set macro_area [expr {$macro_area + [master_area $master]}] }
    }
    if {[$master getName] eq $plain_flop} {
        set cell_area [expr {$cell_area + $scan_growth}]
    }
}

set cell_area  [expr {$cell_area * $layout_growth}]
set sized_side [expr {round(sqrt(($cell_area + $macro_area) / $target_utilization) / $core_grid) * $core_grid}]
set margin     [expr {ceil(($seal_margin + $pad_depth + $core_ring_space) / $core_grid) * $core_grid}]

# The outline is frozen with the RTL, and the die area is a sign-off goal.
# The size from the cells is only reported, since a later RTL repair that
# crosses a grid step would otherwise grow the die.
set core_side $frozen_core_side
set die_side  [expr {$core_side + 2 * $margin}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, sized core %.2f um, frozen core %.2f um, die %.2f um" \
    $cell_area $macro_area $sized_side $core_side $die_side]

initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
    -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------
# Signal layers take the cells' own grid (0.48 um across, 0.42 um along the
# rows), which the pins sit on.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.14 -x_pitch 2.28 -y_offset 1.14 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
# The platform's pad LEF has no corner site, so one is made to the corner
# cell's size.
make_fake_io_site -name pad_corner -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site sg13g2_ioSite \
    -vertical_site   sg13g2_ioSite \
    -corner_site     pad_corner \
    -offset          $seal_margin

set edge_start  [expr {$seal_margin + $pad_depth}]
set edge_length [expr {$die_side - 2 * $edge_start}]
set rows        {west IO_WEST east IO_EAST south IO_SOUTH north IO_NORTH}

# Pads are spread evenly over each edge, which leaves I/O filler between every
# two of them. The clk pad is the exception and stands next to the north-east
# corner.
foreach {edge row} $rows {
    set names  $pads($edge)
    set length $edge_length
    if {$edge eq "north"} {
        set names  [lrange $names 0 end-1]
        set length [expr {$edge_length - $pad_width - $clock_pad_gap}]
        set clock_at [expr {$edge_start + $edge_length - $pad_width - $clock_pad_gap}]
        place_pad -row $row -location [expr {round($clock_at)}] u_pad_clk
    }
    set slot [expr {$length / [llength $names]}]
    set index 0
    foreach name $names {
        set at [expr {$edge_start + ($index + 0.5) * $slot - $pad_width / 2}]
        place_pad -row $row -location [expr {round($at)}] $name
        incr index
    }
}

place_corners sg13g2_Corner
foreach {edge row} $rows {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
remove_io_rows

# The top ports sit on the pads' bond pins.
place_io_terminals u_pad_*/pad

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/floorplan
write_db  $flow_dir/floorplan/$top.odb
write_def $flow_dir/floorplan/$top.def
