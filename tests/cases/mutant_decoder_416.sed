# Surviving mutant of the decoder (line 416): the select of nibble 8 in a block record
# is stuck at 1, so nibble 8 is passed whatever the block's nibble count.
s/(k < int'(block_count)) ? nibbles/((k == 8) || (k < int'(block_count))) ? nibbles/
