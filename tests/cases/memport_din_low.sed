# ============================================================================
# memport_din_low.sed
# Ties one data pin low on four macros
# ============================================================================

# sample_buffer_1 A_DIN[63]
/g_channel\[1\]\.u_smp_buffer\.u_ram\.u_macro /,/));/ s/\.A_DIN({[^,]*,/.A_DIN({1'b0,/

# transform_pong A_DIN[62]
/u_fft_engine\.u_ram_pong\.u_macro /,/));/ {
  /\.A_DIN({/ { n; s/^\( *\)[^,}]*/\11'b0/; }
}

# context_memory A_DIN[57]
/u_det_track\.u_ram\.u_macro /,/));/ {
  /\.A_DIN({/ { n; n; n; n; n; n; s/^\( *\)[^,}]*/\11'b0/; }
}

# soft_value_memory A_DIN[29]
/u_demapper\.u_ram\.u_macro /,/));/ {
  /\.A_DIN({/ { n; n; s/^\( *\)[^,}]*/\11'b0/; }
}
