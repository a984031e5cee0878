# ============================================================================
# tdo_open.tcl
# Cuts the TAP off the TDO pad
# ============================================================================

set pad [[ord::get_db_block] findInst u_pad_tdo]
[$pad findITerm c2p] disconnect
[$pad findITerm c2p_en] disconnect
