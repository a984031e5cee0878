# ============================================================================
# memport_enable_high.sed
# Ties the memory enable high on four macros
# ============================================================================

# sample_buffer_1
/g_channel\[1\]\.u_smp_buffer\.u_ram\.u_macro /,/));/ s/\.A_MEN([^)]*)/.A_MEN(1'b1)/

# transform_pong
/u_fft_engine\.u_ram_pong\.u_macro /,/));/ s/\.A_MEN([^)]*)/.A_MEN(1'b1)/

# context_memory
/u_det_track\.u_ram\.u_macro /,/));/ s/\.A_MEN([^)]*)/.A_MEN(1'b1)/

# soft_value_memory
/u_demapper\.u_ram\.u_macro /,/));/ s/\.A_MEN([^)]*)/.A_MEN(1'b1)/
