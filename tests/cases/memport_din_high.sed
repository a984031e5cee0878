# ============================================================================
# memport_din_high.sed
# Ties one data pin high on four macros
# ============================================================================

# sample_buffer_1 A_DIN[60]
/g_channel\[1\]\.u_smp_buffer\.u_ram\.u_macro /,/));/ {
  /\.A_DIN({/ { n; n; n; s/^\( *\)[^,}]*/\11'b1/; }
}

# transform_pong A_DIN[63]
/u_fft_engine\.u_ram_pong\.u_macro /,/));/ s/\.A_DIN({[^,]*,/.A_DIN({1'b1,/

# context_memory A_DIN[63], tied low in the design
/u_det_track\.u_ram\.u_macro /,/));/ s/\.A_DIN({[^,]*,/.A_DIN({1'b1,/

# soft_value_memory A_DIN[31], tied low in the design
/u_demapper\.u_ram\.u_macro /,/));/ s/\.A_DIN({[^,]*,/.A_DIN({1'b1,/
