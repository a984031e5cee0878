# ============================================================================
# board.sdc
# Input slews and output loads at the pads
# ============================================================================

# Board-side edges into the input pads, and the board load on every output
# pad (trace, connector and receiver).
set board_slew 1.0
set board_load 5.0

set_input_transition $board_slew [all_inputs]
set_load $board_load [all_outputs]
