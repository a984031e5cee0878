# ============================================================================
# memport_control_high.sed
# Ties one control pin high on four macros
# ============================================================================

# sample_buffer_1 A_REN
/g_channel\[1\]\.u_smp_buffer\.u_ram\.u_macro /,/));/ s/\.A_REN([^)]*)/.A_REN(1'b1)/

# transform_pong A_WEN
/u_fft_engine\.u_ram_pong\.u_macro /,/));/ s/\.A_WEN([^)]*)/.A_WEN(1'b1)/

# context_memory A_WEN
/u_det_track\.u_ram\.u_macro /,/));/ s/\.A_WEN([^)]*)/.A_WEN(1'b1)/

# soft_value_memory A_REN
/u_demapper\.u_ram\.u_macro /,/));/ s/\.A_REN([^)]*)/.A_REN(1'b1)/
