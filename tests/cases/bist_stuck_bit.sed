# ============================================================================
# bist_stuck_bit.sed
# Ties one BIST data bit of the context memory low
# ============================================================================
/u_det_track\.u_ram\.u_macro /,/\.A_BIST_DIN({/ s/\.A_BIST_DIN({[^,]*,/.A_BIST_DIN({1'b0,/
