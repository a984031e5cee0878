# ============================================================================
# memport_addr_high.sed
# Ties one address pin high on four macros
# ============================================================================

# sample_buffer_1 A_ADDR[4]
/g_channel\[1\]\.u_smp_buffer\.u_ram\.u_macro /,/));/ {
  /\.A_ADDR({/ { n; n; n; n; s/^\( *\)[^,}]*/\11'b1/; }
}

# transform_pong A_ADDR[0]
/u_fft_engine\.u_ram_pong\.u_macro /,/));/ {
  /\.A_ADDR({/ { n; n; n; n; n; n; n; n; s/^\( *\)[^,}]*/\11'b1/; }
}

# context_memory A_ADDR[5]
/u_det_track\.u_ram\.u_macro /,/));/ s/\.A_ADDR({[^,]*,/.A_ADDR({1'b1,/

# soft_value_memory A_ADDR[3]
/u_demapper\.u_ram\.u_macro /,/));/ {
  /\.A_ADDR({/ { n; n; n; n; s/^\( *\)[^,}]*/\11'b1/; }
}
