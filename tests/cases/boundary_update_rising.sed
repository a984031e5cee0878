# ============================================================================
# boundary_update_rising.sed
# Output cell whose update stage loads on the rising edge
# ============================================================================
s/always_ff @(negedge tck)/always_ff @(posedge tck)/
