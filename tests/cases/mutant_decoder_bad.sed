# Bad input for the mutant proofs: every nibble select is stuck at 1, so the
# odd last byte of a short block carries the nibble above the count.
s/(k < int'(block_count)) ? nibbles/1'b1 ? nibbles/
