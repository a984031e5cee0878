# ============================================================================
# grid.tcl
# Core ring, straps, rails and the SRAM grid
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/scan_swap/$top.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The ring on both top metals is fed by the six VDD and six VSS core pads.
# Rails on Metal1 join TopMetal1 straps, which join TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width \
    -pitch $top1_pitch -offset $top1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width \
    -pitch $top2_pitch -offset $top2_offset -extend_to_core_ring

# Two columns of cuts join each rail to a TopMetal1 strap. A stack as wide
# as the strap took eight Metal2 and eight Metal4 tracks at every rail, and
# the gcells under those stacks were the ones left over capacity in global
# routing (R27).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_vias
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and
# are joined up to the TopMetal1 straps of the core grid.
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width \
    -pitch $macro_strap_pitch -offset $macro_strap_offset

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/grid
write_db  $flow_dir/grid/$top.odb
write_def $flow_dir/grid/$top.def
