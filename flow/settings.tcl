# ============================================================================
# settings.tcl
# Layout settings by stage
# ============================================================================

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top      alnwick_demod
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# ----------------------------------------------------------------------------
# Floorplan and pads
# ----------------------------------------------------------------------------
set target_utilization 0.52
set layout_growth      1.22    ;# cell area that the tree, repairs and hold cells add (R19)
set core_grid          30.24   ;# common multiple of the 0.48 um site and 3.78 um row
set frozen_core_side   2237.76 ;# outline at RTL freeze, die 2,782.08 um
set core_ring_space    35.0    ;# core edge to pad ring, holds the core ring
set seal_margin        55.0    ;# die edge to pad ring, clear of the seal ring corners
set pad_depth          180.0
set pad_width          80.0
set clock_pad_gap      10.0    ;# filler between the clk pad and the corner

# Pads by edge, in rising coordinate (west and east edges south to north,
# south and north edges west to east).
set pads(west) {
    u_pad_iovdd_west_0 u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2
    u_pad_smp_data_3 u_pad_vdd_west_0 u_pad_smp_clk u_pad_smp_frame
    u_pad_vss_west_0 u_pad_smp_data_4 u_pad_smp_data_5 u_pad_smp_data_6
    u_pad_smp_data_7 u_pad_iovss_west_0
}
set pads(east) {
    u_pad_iovdd_east_0 u_pad_host_data_0 u_pad_host_data_1 u_pad_host_data_2
    u_pad_host_data_3 u_pad_vdd_east_0 u_pad_host_clk u_pad_host_valid
    u_pad_host_ready u_pad_vss_east_0 u_pad_host_data_4 u_pad_host_data_5
    u_pad_host_data_6 u_pad_host_data_7 u_pad_iovss_east_0
}
set pads(south) {
    u_pad_iovdd_south_0 u_pad_vdd_south_0 u_pad_tck u_pad_tms u_pad_tdi
    u_pad_tdo u_pad_vss_south_0 u_pad_trst_n u_pad_rst_n u_pad_vdd_south_1
    u_pad_test_mode u_pad_scan_en u_pad_vss_south_1 u_pad_iovss_south_0
}
set pads(north) {
    u_pad_iovdd_north_0 u_pad_vdd_north_0 u_pad_pps u_pad_vss_north_0
    u_pad_irq u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_iovss_north_0
    u_pad_clk
}
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
set edge_strip      40.0   ;# west and east strips for smp_rx and host_tx
set macro_halo      20.0   ;# halo on the sides without pins
set pin_channel     72.0   ;# channel between two macros facing each other
set transform_band  510.0  ;# band between the two transform buffers, from the engine's measured area
set row_clearance   2.0    ;# rows cut above and below each macro
set sample_macro    RM_IHPSG13_1P_512x64_c2_bm_bist
set context_macro   RM_IHPSG13_1P_64x64_c2_bm_bist
set soft_macro      RM_IHPSG13_1P_256x32_c2_bm_bist

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set ring_width      10.0
set ring_spacing    5.0
set ring_offset     4.0
set rail_width      0.44
set rail_vias       2      ;# cut columns from a rail up to each TopMetal1 strap
set top1_width      4.0
set top1_pitch      60.48
set top1_offset     15.0
set top2_width      4.0
set top2_pitch      60.48
set top2_offset     15.0
# Metal5 straps over the SRAMs are close enough that every macro's VDD!,
# VDDARRAY! and VSS! pins are crossed in either orientation. They take about
# 30% of the Metal5 tracks there, which leaves over 300 tracks on each
# 512x64 for the buses that cross it.
set macro_strap_width  2.0
set macro_strap_pitch  15.0
set macro_strap_offset 2.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set all_modes       {func capture shift bist extest}
set place_density   0.60
set place_seed      1
set setup_margin    0.0
set signal_layers   Metal1-Metal5
set clock_layers    Metal3-Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     8
set scan_flop       sg13g2_sdfrbpq_1
set scan_flops      sg13g2_sdfrbpq_*  ;# any size that repair may give it
set plain_flop      sg13g2_dfrbpq_1
set lockup_latch    sg13g2_dllrq_1
set scan_enable_buffer   sg13g2_buf_1
set scan_enable_inverter sg13g2_inv_1
set scan_enable_alpha    0.3    ;# path weight of the enable tree, 0 for the shortest spanning tree
set scan_enable_reach    400.0  ;# wire that one enable buffer drives at most (um)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups near the units that a metal-only fix is likely to touch, found by
# instance name. Every input is tied low, so the flop is held in reset.
set spare_groups 40
set spare_units {
    transform u_core.u_fft_engine.*
    dechirp   u_core.u_dechirp.*
    detection u_core.u_det_track.*
    decoder   u_core.u_decoder.*
    host_link u_core.u_host_tx.*
    tap       u_core.u_tap.*
    bist      u_core.u_mbist.*
    control   u_core.u_ctrl.*
}
set spare_cells {
    sg13g2_inv_2    2
    sg13g2_nand2_2  2
    sg13g2_nor2_2   2
    sg13g2_mux2_1   1
    sg13g2_a21o_1   1
    sg13g2_o21ai_1  1
    sg13g2_buf_2    1
    sg13g2_dfrbpq_1 1
}
set spare_tie sg13g2_tielo

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set trunk_buffer       sg13g2_buf_16
set trunk_step         320.0  ;# between trunk buffers, pad to core centre
set trunk_inset        90.0   ;# trunk runs this far below the core's top edge
set spur_extra_stages  4      ;# spur buffers beyond the distance's need, to delay a branch
set tree_max_skew      0.12   ;# leaves room for the macro lead within 0.6 ns
set fanout_limit       8      ;# Liberty fanout limit of the kit, clocks too
set tree_cluster_size  6      ;# leaves room on each net for lifted macro pins
set small_tree_buffer  sg13g2_buf_4
set clock_gate_cells   sg13g2_slgcp_*
set gate_late_limit    0.10   ;# a gated bank's mean arrival past the core mean that lifts its gate
set macro_lead_min     0.15   ;# macro clock pin ahead of its registers, on the tree stage's estimate
set macro_lead_max     0.25
set macro_lead_margin  0.0    ;# none: extraction takes back 0.1 to 0.2 ns, which the skew limit needs (R19)
set macro_lift_levels  4
set lift_buffer        sg13g2_buf_8
set trim_buffer        sg13g2_buf_2   ;# takes back a lead that a lift overshot

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
set fast_libraries {
    sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_io_fast_1p32V_3p6V_m40C.lib
}
set hold_margin        0.10   ;# SRAM input hold reads tight at sign-off
set hold_buffer_limit  15.0   ;# cap on hold buffers, percent of the instances; the specification's 8% counts area
# Delay cells, which the latch pattern of the timing setup excludes, are
# allowed in hold repair alone. At the fast corner a delay cell gives about
# three times a small buffer's delay for its area, and the hold cells took
# 27,134 um2 with them against 62,408 um2 without (R53, R52).
set hold_delay_cells   {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity cuts by layer. Metal2 carries most pin access and is kept light,
# which shortens detailed routing against one flat cut. At 0.65 on Metal2
# the mouths of the sample buffer channels overflowed, and with eight
# channels still by one to five tracks at 0.50 and 0.45. Metal4 holds no cell
# pin and no strap, so its cut only keeps room for the vias up to Metal5.
set layer_adjustments {
    Metal1 0.30
    Metal2 0.40
    Metal3 0.40
    Metal4 0.05
    Metal5 0.15
}
set antenna_diode      sg13g2_antennanp
set antenna_margin     30
set route_time_limit   3000   ;# seconds of detailed routing at most
set route_seed         0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_hold_margin    0.03   ;# sign-off read hold 0.022 ns worse than the ECO stage (R17)

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------
set filler_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill by layer: GDS layer, fill widths and heights tried largest
# first, space between fill shapes and space to other shapes (um). Fill
# shapes are 1 to 5 um wide and at least 0.42 um from other metal. Every
# metal also takes the smaller shapes, which reach between the rails and the
# routes of the core, and Metal2 is packed closest, since a routed core
# leaves too little room on it for 35% over the die.
set metal_fill {
    Metal1    {8   {2.0 2.0 1.0 1.0}         {5.0 3.0 2.0 1.0}         0.8  0.6}
    Metal2    {10  {5.0 5.0 2.0 3.0 2.0 1.0} {5.0 2.0 5.0 3.0 2.0 1.0} 0.42 0.42}
    Metal3    {30  {2.0 2.0 1.0 1.0}         {5.0 3.0 2.0 1.0}         0.8  0.6}
    Metal4    {50  {5.0 3.0 2.0 1.0}         {2.0 2.0 1.0 1.0}         0.8  0.6}
    Metal5    {67  {2.0 2.0 1.0 1.0}         {5.0 3.0 2.0 1.0}         0.8  0.6}
    TopMetal1 {126 {10.0}                    {5.0}                     3.0  4.9}
    TopMetal2 {134 {5.0}                     {10.0}                    3.0  4.9}
}
set fill_datatype 22

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------
# Options that only the layout tool in use has, and the clock arrival helper,
# come from its hook file.
set tree_options    {}
set route_options   {}
set extract_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
